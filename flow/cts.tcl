set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $build_dir/place.odb
source $flow_dir/timing.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

# the platform's clock wire value is about 2.7 times M5's resistance, and the
# tree is routed on M4 and up, so its estimate is taken from M5.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins leave the tree builder, which would give them a macro tree of
# their own clocked well ahead of the registers; they join the register tree after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# one tree from clk, through the axi clock gate
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] {*}$clock_tree_options

# a gate with few registers behind one buffer drives them itself, because the buffer
# costs more clock power than the slew that it saves
set direct_gates {}
if {$gate_direct_sinks > 0} {
  # port registers keep their buffer, so that they stay near the mean arrival that
  # the port budgets count from
  set inputs [get_ports -filter "direction == input" {disp_* add_res_* mul_res_* ld_* s_axi_* axi_clk_en}]
  set outputs [get_ports -filter "direction == output" {disp_* add_iss_* mul_iss_* pipe_hold ld_hold s_axi_*}]
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }

  set direct 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach inst $gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set leaf [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] > $gate_direct_sinks} continue
    if {[llength [lsearch -all -inline -not -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] SDFH*]] > 0} continue
    if {[llength [lmap iterm $sinks {expr {[dict exists $port_registers [[$iterm getInst] getName]] ? 1 : [continue]}}]] > 0} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated_net
    }
    lappend direct_gates [list $inst [$buffer getMaster] [$buffer getLocation] [$leaf getName]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr direct
  }
  puts "clock: $direct gates drive their registers without a buffer"
}

# each SRAM gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer, so that it is clocked with the registers
# around it. Its two pins load a leaf far more than a cluster of flip-flops.
# Leaves behind a clock gate are passed over, because they stop with their gate.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && ![behind_gate [$inst findITerm CLK]]} {
    dict set leaf_drivers [[[$net getFirstOutput] getInst] getName] [[$net getFirstOutput] getInst]
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set site_width [[lindex [$block getRows] 0] getSpacing]
set dbu [$block getDbUnitsPerMicron]
foreach {rclk wclk} $macro_clocks {
  set macro [$rclk getInst]
  lassign [$rclk getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set trunk [[$best findITerm A] getNet]
  regexp {u_ram_c[01]_p[012]} [$macro getName] ram
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$ram]
  set net [odb::dbNet_create $block clknet_$ram]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  $wclk connect $net
  $buffer setLocation [expr {$pin_x + 2 * $site_width}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s clocked from %s, beside %s %.1f um away" [$macro getName] [$trunk getName] \
          [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a gate whose registers then see too slow an edge gets its buffer back
set restored 0
foreach item $direct_gates {
  lassign $item gate master location leaf_name
  set gated_net [[$gate findITerm GCLK] getNet]
  set worst 0.0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $gate_direct_slew} continue
  set buffer [odb::dbInst_create $block $master ${leaf_name}_buffer]
  set leaf [odb::dbNet_create $block $leaf_name]
  $leaf setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr restored
}
if {$restored > 0} {
  puts "clock: $restored gates got their buffer back for a clock edge slower than $gate_direct_slew ps"
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
stage_figures "cts: tree built"
clock_figures "cts: tree built"
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency >> $report_dir/cts_skew.rpt

# repair at both corners, hold with a margin
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -report_file_name $report_dir/cts_placement.rpt
global_connect
estimate_parasitics -placement

stage_figures "cts: after repair"
clock_figures "cts: after repair"
set timing_report $report_dir/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency >> $report_dir/cts_skew.rpt

write_db $build_dir/cts.odb
