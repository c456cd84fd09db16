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
set routed [expr {$::env(SPARE_ROUTE) eq "1"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

proc cell_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc read_extraction {name} {
  global rc_rules build_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

set frozen_cells [cell_state]

# fill by row, to find what a spare covers
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

if {$routed} {
  global_route -start_incremental
}

# spares at their listed sites, fill taken out only under them
set file [open $::env(SPARE_LIST)]
gets $file
set spares {}
set kinds {}
set fill_removed 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind cell cluster x y orient
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spare: no cell $cell"
  }
  set x0 [expr {round($x * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  set x1 [expr {$x0 + [$master getWidth]}]
  if {[dict exists $fill_by_row $y0]} {
    set kept {}
    foreach fill [dict get $fill_by_row $y0] {
      lassign $fill fill_x0 fill_x1 fill_inst
      if {$fill_x0 < $x1 && $fill_x1 > $x0} {
        odb::dbInst_destroy $fill_inst
        incr fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row $y0 $kept
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  dict lappend spares $cluster $inst
  dict set kinds $name $kind
}
close $file
check_placement -report_file_name $report_dir/spare_placement.rpt
puts "spare: [llength [concat {*}[dict values $spares]]] spares in [dict size $spares] clusters, $fill_removed fill cells taken out"

# each cluster's inputs on its own tie cell
set tie_nets {}
dict for {cluster insts} $spares {
  set net [odb::dbNet_create $block ${cluster}_tie]
  set drivers 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[dict get $kinds [$inst getName]] eq "tielo"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
          incr drivers
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  if {$drivers != 1} {
    error "spare: $cluster has $drivers tie cells"
  }
  lappend tie_nets $net
}
global_connect

# tie wires on the signal layers only, so that a later change can cut one
# in the metal and via layers
if {$routed} {
  global_route -end_incremental
  detailed_route -output_drc $report_dir/spare_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/spare_drc.rpt]]]
  puts "spare: $violations violations left by the router"

  filler_placement -prefix SPARE_FILL_ $fill_cells
  global_connect
  set fill_added 0
  foreach inst [$block getInsts] {
    if {[string match SPARE_FILL_* [$inst getName]]} {
      incr fill_added
    }
  }
  puts "spare: $fill_added fill cells put back in the gaps"
}
check_placement -report_file_name $report_dir/final_placement.rpt

set unrouted {}
foreach net $tie_nets {
  if {$routed && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "spare: [llength $unrouted] tie nets without wires, such as [lrange $unrouted 0 4]"
}

# released cells against their start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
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
set removed 0
dict for {name state} $frozen_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "spare: cells added $added, removed $removed, resized $resized, moved $moved"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
if {!$routed} {
  exit
}

read_extraction final
stage_figures "spare: final"
clock_figures "spare"
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
