# arrival spread at the port registers, for each clock and corner, and the
# slowest clock pin edge
proc clock_figures {stage} {
  global port_skew_limit clock_slew_limit report_gated_sinks
  set inputs [get_ports -filter "direction == input" {disp_* add_res_* mul_res_* ld_* s_axi_* axi_clk_en}]
  set outputs [get_ports -filter "direction == output" {disp_* add_iss_* mul_iss_* pipe_hold ld_hold s_axi_*}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_property $pin instance]]
  }
  set port_pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne {} && [get_property $pin is_register_clock]} {
      lappend port_pins $pin
    }
  }

  foreach corner {slow fast} {
    array unset arrival
    foreach pin $port_pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        lappend arrival($clock) [expr {($early + $late) / 2.0}]
      }
    }
    foreach clock [lsort [array names arrival]] {
      set times $arrival($clock)
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
      puts [format "%s: %s at %s, %d port registers, mean arrival %.1f ps, farthest %.1f ps from it%s" \
              $stage $clock $corner [llength $times] $mean $spread \
              [expr {$spread > $port_skew_limit ? ", over the $port_skew_limit ps allowed" : ""}]]
    }
  }

  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: slowest clock pin edge %.1f ps at %s, over both corners (%.0f ps allowed at typical)" \
          $stage $worst $worst_pin $clock_slew_limit]
  if {[info exists report_gated_sinks] && $report_gated_sinks} {
    sink_figures $stage
  }
}

# a register is gated when its clock passes a clock gate on the way from the root
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# insertion delay and its spread over every register of each clock, the gated
# ones with the free-running ones, and each group's mean
proc sink_figures {stage} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend sinks [list [get_pins [$inst getName]/CLK] [behind_gate $iterm]]
  }
  foreach corner {slow fast} {
    array unset arrival
    foreach sink $sinks {
      lassign $sink pin gated
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        set mean [expr {($early + $late) / 2.0}]
        lappend arrival($clock,all) $mean
        lappend arrival($clock,$gated) $mean
      }
    }
    foreach key [lsort [array names arrival *,all]] {
      set clock [lindex [split $key ,] 0]
      set times $arrival($key)
      set means {}
      foreach gated {1 0} {
        set group [expr {[info exists arrival($clock,$gated)] ? $arrival($clock,$gated) : {}}]
        lappend means [llength $group] \
          [expr {$group eq {} ? 0.0 : [tcl::mathop::+ {*}$group] / [llength $group]}]
      }
      lassign $means gated_count gated_mean free_count free_mean
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%s: %s at %s, %d registers (%d gated), insertion %.1f to %.1f ps, spread %.1f ps, mean %.1f ps gated and %.1f ps free-running" \
              $stage $clock $corner [expr {$gated_count + $free_count}] $gated_count $low $high [expr {$high - $low}] \
              $gated_mean $free_mean]
    }
  }
}

# setup at slow, hold at fast, cell count and area
proc stage_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: setup at slow %.1f ps (total %.1f), hold at fast %.1f ps (total %.1f), hold at slow %.1f ps, %d cells, %.1f um2" \
          $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
          [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow] \
          $cells $area]
}
