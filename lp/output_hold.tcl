# worst output hold of the routed layout at each corner against the budget, in
# the layout's own timing: its final database and extraction, the functional
# constraints as sign-off reads them (scan_en at 0, no layout margin) and the
# budgets as written. The flow's layout stages repair output hold
# OUTPUT_HOLD_MARGIN ps past the budget on top of their hold margin, so this
# figure is at least the sum of the two where the repair reached every output.
set flow_dir flow
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
if {[info exists ::env(OUTPUT_HOLD_MARGIN)] || [info exists ::env(SCAN_EN_FREE)] || [info exists ::env(PORT_HOLD_MARGIN)]} {
  error "output hold: the layout's margins are set; the budgets are timed as written"
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

set outputs [get_ports -filter "direction == output" *]
set report [open $::env(OUTPUT_HOLD_REPORT) w]
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -corner $corner -to $outputs -sort_by_slack \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "output hold: no hold path to an output at $corner"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set port [get_full_name [get_property $path endpoint]]
  set line [format "output hold: worst at %s %.1f ps at %s, against the budget, in %s" \
              $corner $slack $port $build_dir/final.odb]
  puts $line
  puts $report $line
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -to $outputs -group_path_count 1 -format full_clock_expanded -digits 1
  }
  puts $report $text
}
close $report
