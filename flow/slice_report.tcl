if {![info exists design]} {
  source [file join [file dirname [info script]] settings.tcl]
  read_db $::env(SLICE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_limit 2.0
set slice_sites [expr {[info exists ::env(SLICE_SITES)] ? $::env(SLICE_SITES) : "$build_dir/slice_sites.tsv"}]
set slice_report [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : "$report_dir/slice_displacement.rpt"}]

set sites [open $slice_sites]
gets $sites
set entries {}
while {[gets $sites line] >= 0} {
  lassign [split $line \t] register bit name site_x site_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice: $name is not in the design"
  }
  set box [$inst getBBox]
  set placed_y($register,$bit) [$box yMin]
  lappend entries [list $register $bit $name $site_x $site_y \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $sites

set report [open $slice_report w]
puts $report [format "%-12s %3s %-44s %9s %9s %9s %9s %7s %s" \
                register bit instance site_x site_y placed_x placed_y moved order]
set worst 0.0
set far 0
set out_of_order 0
foreach entry $entries {
  lassign $entry register bit name site_x site_y x y
  set moved [expr {hypot($x - $site_x, $y - $site_y)}]
  set in_order 1
  foreach {neighbour sign} [list [expr {$bit - 1}] 1 [expr {$bit + 1}] -1] {
    if {[info exists placed_y($register,$neighbour)] &&
        $sign * ($placed_y($register,$bit) - $placed_y($register,$neighbour)) <= 0} {
      set in_order 0
    }
  }
  set worst [expr {max($worst, $moved)}]
  if {$moved > $slice_limit} {
    incr far
  }
  if {!$in_order} {
    incr out_of_order
  }
  puts $report [format "%-12s %3d %-44s %9.3f %9.3f %9.3f %9.3f %7.3f %s" \
                  $register $bit $name $site_x $site_y $x $y $moved [expr {$in_order ? "yes" : "no"}]]
}
set summary [format "slice: %d registers, worst displacement %.3f um, %d beyond %.1f um, %d out of bit order" \
               [llength $entries] $worst $far $slice_limit $out_of_order]
puts $report $summary
if {![info exists ::env(SLICE_SPEF)]} {
  close $report
}
puts $summary
set slice_misses [expr {$far + $out_of_order}]

# result-to-operand forwarding at the slow corner, on the extracted layout
if {[info exists ::env(SLICE_SPEF)]} {
  source [file join [file dirname [info script]] libraries.tcl]
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] timing.tcl]
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
  set sources {}
  set operands {}
  foreach entry $entries {
    lassign $entry register bit name
    if {[regexp {^(add|mul)_(res|hist[123])_q$} $register]} {
      lappend sources $name
    } elseif {[regexp {^(add|mul)_opnd[12]_q$} $register]} {
      lappend operands $name
    }
  }
  set paths [find_timing_paths -from [get_cells $sources] -to [get_cells $operands] -path_delay max -group_path_count 1]
  if {$paths eq {}} {
    puts "slice: no timed path from the results to the operand registers"
    incr slice_misses
  } else {
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "result to operand: worst setup slack %.1f ps" $slack]
    puts [format "slice: result to operand, worst setup slack %.1f ps at the slow corner" $slack]
    if {$slack < 0} {
      incr slice_misses
    }
  }
  close $report
}
if {[info exists ::env(SLICE_DB)] && $slice_misses > 0} {
  error "slice: placement does not hold, see $slice_report"
}
