set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $build_dir/grt.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl

# detailed routing starts only from a clean global route with timing nearly met
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
estimate_parasitics -global_routing
set setup_slack [worst_slack -max -corner slow]
if {$setup_slack < -$route_slack_limit} {
  error [format "route: setup misses by %.1f ps on the global routes, more than the %.1f ps allowed" \
           [expr {-$setup_slack}] $route_slack_limit]
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/route_drc.rpt]]]

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $report_dir/route_antenna.rpt

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
stage_figures "route: extracted"
clock_figures "route: extracted"
puts "route: $violations violations left by the router"
set timing_report $report_dir/route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $build_dir/route.odb
