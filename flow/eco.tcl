set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc read_extraction {name} {
  global rc_rules build_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {VIOLATED} $text]
}

proc repair_round {} {
  global block setup_margin hold_margin signal_layers report_dir

  # cells as they stand, to find the nets whose pins change
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # wires of every net at a new, resized or moved cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/eco_drc.rpt]]]
  puts "eco: $violations violations left by the router"
  check_placement -report_file_name $report_dir/eco_placement.rpt
}

# setup and hold are held to the flow's margins, because sign-off extracts
# afresh. A round that ends short of them on its own wires gets a second one.
read_extraction eco_before
stage_figures "eco: before"
for {set round 1} {$round <= 2} {incr round} {
  set setup_slack [worst_slack -max -corner slow]
  set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  set limits [limit_violations]
  puts [format "eco: %d slew, load or fanout violations" $limits]
  if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $limits == 0} {
    puts "eco: nothing to repair"
    break
  }
  repair_round
  read_extraction eco_round$round
  stage_figures "eco: after round $round"
}
clock_figures "eco"

set timing_report $report_dir/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $build_dir/eco.odb
