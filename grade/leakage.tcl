set flow_dir flow
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(LEAKAGE_DB)
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

# only the leakage column counts here: no activity is read, so the dynamic columns are defaults
with_output_to_variable text {report_power -corner slow}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage]} {
  error "leakage: no total in the power report"
}
set report [open $::env(LEAKAGE_REPORT) w]
puts $report "$::env(LEAKAGE_DB) at the slow corner (0.63 V, 100 C)"
puts $report $text
close $report
puts [format "leakage: %.3f mW at the slow corner, 0.63 V and 100 C, in %s" [expr {$leakage * 1e3}] $::env(LEAKAGE_DB)]
