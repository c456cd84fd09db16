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
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

proc cell_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

set start_cells [cell_state]
global_route -start_incremental

# the used spares and the released pins that change, each pin moved to its new net
set file [open $::env(METAL_EDITS)]
set touched {}
set created 0
set moved_pins 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] action name pin net_name
  if {$action ne "connect"} {
    error "metal: unknown edit $action"
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  $iterm connect $net
  dict set touched $net_name $net
  incr moved_pins
}
close $file
puts "metal: $moved_pins pins moved, $created nets created, [dict size $touched] nets touched"

# nets whose pins changed are routed again whole
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the changed nets on the signal layers only, so that M1 and the base layers stay as released
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/metal_drc.rpt]]]
puts "metal: $violations violations left by the router"

set unrouted {}
foreach {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$unrouted ne {}} {
  error "metal: [llength $unrouted] changed nets without wires, such as [lrange $unrouted 0 4]"
}

# every cell, fill and tie cells included, against the start
set final_cells [cell_state]
set added 0
set removed 0
set changed 0
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $state} {
    incr changed
  }
}
dict for {name state} $start_cells {
  if {![dict exists $final_cells $name]} {
    incr removed
  }
}
puts "metal: cells added $added, removed $removed, moved or resized $changed"
if {$added || $removed || $changed} {
  error "metal: the change touched the base layers"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
stage_figures "metal: final"
clock_figures "metal"

# the new paths, and the worst of each kind
set timing_report $report_dir/final_timing.rpt
set flop [lindex [split $::env(METAL_FLOP)] 0]
report_checks -path_delay max -corner slow -through [get_pins $flop/D] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay max -corner slow -from [get_pins $flop/CLK] -to [get_pins [string map {[ \\[ ] \\]} $::env(METAL_READ)]/D] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner fast -to [get_pins $flop/SI] -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -corner fast -from [get_pins $flop/CLK] -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set read [string map {[ \\[ ] \\]} $::env(METAL_READ)]/D
foreach {label from to corner delay} [list \
    "counters to flag" {} [get_pins $flop/D] slow max "flag to read data" [get_pins $flop/CLK] [get_pins $read] slow max \
    "scan hop into the flag" {} [get_pins $flop/SI] fast min "scan hop out of the flag" [get_pins $flop/CLK] {} fast min] {
  set ends {}
  if {$from ne {}} {
    lappend ends -from $from
  }
  if {$to ne {}} {
    lappend ends -to $to
  }
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$ends] 0]
  if {$path eq ""} {
    puts "metal: path $label: none found"
  } else {
    puts "metal: path $label: $delay slack [get_property $path slack] at $corner, to [get_full_name [get_property $path endpoint]]"
  }
}

# the flop's leaf: slew at its clock pins and the spread of their arrivals
set leaf [[[find_inst $flop] findITerm CLK] getNet]
foreach corner {slow fast} {
  set arrivals {}
  set worst 0.0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $flop/CLK]}
  regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late
  puts [format "metal: leaf %s at %s, %d sinks, arrival %.1f to %.1f ps (the flop %.1f), slew at most %.1f ps" \
          [$leaf getName] $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {($early + $late) / 2.0}] $worst]
}
