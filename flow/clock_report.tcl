# arrival spread at the port registers, for each clock and corner, and the
# slowest clock pin edge
proc clock_figures {stage} {
  global port_skew_limit clock_slew_limit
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
