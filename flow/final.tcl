set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

# fillers, no decaps, as the platform fills
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/final_placement.rpt

# every signal net with two pins or more must have wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "final: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}
puts "final: every signal net is routed"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
stage_figures "final"
clock_figures "final"
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew > $report_dir/final_skew.rpt
report_clock_latency >> $report_dir/final_skew.rpt
report_design_area
