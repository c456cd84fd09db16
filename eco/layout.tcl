set flow_dir flow
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
source $flow_dir/corners.tcl
read_def $::env(FROZEN_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  global block
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the layout"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name in the layout"
}

proc read_extraction {name} {
  global rc_rules build_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc routed_again {touched} {
  global block report_dir bottom_layer top_layer
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/eco_drc.rpt]]]
  puts "eco: $violations violations left by the router"
  return $violations
}

proc cell_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# the released layout as it stands
remove_fillers
set frozen_cells [cell_state]
read_extraction eco_frozen
stage_figures "eco: release"

global_route -start_incremental

# new cells and their nets
set file [open $::env(ECO_EDITS)]
set edits [split [string trim [read $file]] "\n"]
close $file
set new_insts {}
set touched {}
foreach line $edits {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "cell"} continue
  lassign $fields kind name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  dict set new_insts $name [odb::dbInst_create $block $master $name]
}
foreach line $edits {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "cell"} continue
  lassign $fields kind name master_name connections
  set inst [dict get $new_insts $name]
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" && [string match eco_net* $net_name]} {
      set net [odb::dbNet_create $block $net_name]
    }
    if {$net eq "NULL"} {
      set net [find_net $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# the changed registers take their new data
foreach line $edits {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "connect"} continue
  lassign $fields kind register pin net_name old_name
  set iterm [[find_inst $register] findITerm $pin]
  set old [$iterm getNet]
  if {[$old getName] ne [[find_net $old_name] getName]} {
    error "eco: $register/$pin is on [$old getName], not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set touched [$old getName] $old
}

# cells that drive nothing any more
set removed {}
foreach line $edits {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "remove"} continue
  set inst [find_inst [lindex $fields 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [dict size $new_insts] cells added, [llength $removed] removed"

# each new cell starts at the middle of the cells that it joins, its own
# neighbours first taken as they settle, and is then legalized with every
# other cell locked
set positions {}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $new_insts $other_name]} {
          if {[dict exists $positions $other_name]} {
            lappend points [dict get $positions $other_name]
          }
        } else {
          lappend points [$other_inst getLocation]
        }
      }
    }
    if {$points eq {}} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set positions $name [list [expr {round($sum_x / [llength $points])}] \
                                   [expr {round($sum_y / [llength $points])}]]
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $positions $name]} {
    error "eco: no place found for $name"
  }
  $inst setLocation {*}[dict get $positions $name]
  $inst setPlacementStatus PLACED
}

# the released cells are locked, so that only cells of the ECO move
proc place_new_cells {} {
  global block frozen_cells report_dir
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -report_file_name $report_dir/eco_placement.rpt
}
place_new_cells

set placement_report [open $report_dir/eco_cells.tsv w]
puts $placement_report "cell\tmaster\tx_um\ty_um"
dict for {name inst} $new_insts {
  lassign [$inst getLocation] x y
  puts $placement_report [format "%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $placement_report

routed_again $touched
read_extraction eco_added
stage_figures "eco: cells added"

# repair may size and buffer only the ECO's cells and the nets that they
# joined. Other paths of the release met its margins and stay as they were.
proc repair_round {round} {
  global block frozen_cells touched setup_margin hold_margin
  set before [cell_state]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  place_new_cells
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $held {
    $net setDoNotTouch 0
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: repair round $round changed [dict size $changed] nets"
  routed_again $changed
  read_extraction eco_round$round
  stage_figures "eco: after repair round $round"
}

for {set round 1} {$round <= 2} {incr round} {
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    puts "eco: margins met"
    break
  }
  repair_round $round
}
clock_figures "eco"

# fill, supply connections and the ECO's own final files
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/final_placement.rpt
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "eco: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set removed_total 0
dict for {name state} $frozen_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_total
  }
}
puts "eco: cells added $added, removed $removed_total, resized $resized, moved $moved"

# where the added cells stand against the slice band and the monitor corridor
set sites [open $::env(SLICE_SITES)]
gets $sites
set band_west 1e9
while {[gets $sites line] >= 0} {
  set band_west [expr {min($band_west, [lindex [split $line \t] 3])}]
}
close $sites
set in_band 0
set under_corridor 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $band_west * $dbu} {
    incr in_band
  }
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $corridor_layer
        && [$box xMax] > [$shape xMin] && [$box xMin] < [$shape xMax]
        && [$box yMax] > [$shape yMin] && [$box yMin] < [$shape yMax]} {
      incr under_corridor
    }
  }
}
puts [format "eco: %d added cells east of the slice band's first site at x %.3f um, %d under the %s corridor" \
        $in_band $band_west $under_corridor $corridor_layer]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
read_extraction final
stage_figures "eco: final"
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -through [get_pins eco_*/*] -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
