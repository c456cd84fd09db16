set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the router writes the report only where gcell edges are full, and it also
# lists those that are exactly full; only those over capacity count.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} [read $file]] {
    if {$usage > $capacity} {
      incr count
    }
  }
  close $file
  return $count
}

file delete $report_dir/grt_congestion.rpt $report_dir/grt_congestion_repaired.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/grt_congestion.rpt -verbose
puts "grt: [overflow_count $report_dir/grt_congestion.rpt] gcell edges over capacity after the first route"
estimate_parasitics -global_routing
stage_figures "grt: routed"

# repair on the global routes, which are updated for the changed nets
global_route -start_incremental
repair_design
repair_timing -setup {*}$grt_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt
set overflow [overflow_count $report_dir/grt_congestion_repaired.rpt]
puts "grt: $overflow gcell edges over capacity after repair"
global_connect
check_placement -report_file_name $report_dir/grt_placement.rpt

estimate_parasitics -global_routing
stage_figures "grt: after repair"
clock_figures "grt: after repair"
set timing_report $report_dir/grt_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

if {$overflow > 0} {
  write_db $build_dir/grt_failed.odb
  error "grt: the global route overflows on $overflow gcell edges, see $report_dir/grt_congestion_repaired.rpt"
}
write_db $build_dir/grt.odb
