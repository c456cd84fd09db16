set block [ord::get_db_block]
set db [ord::get_db]

# a flop's clock is the net at the root of its clock, back through clock gates and
# buffers; a gate with a generated clock on its output starts a clock of its own
set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {![get_property $pin is_port]} {
      lappend clock_sources [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
proc clock_root {net sources} {
  while {[$net getName] ni $sources} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [[$driver getInst] findITerm A]
    } else {
      break
    }
    if {[$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [$net getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_root $clock_net $clock_sources]
    set gate [expr {[$clock_net getName] eq $clock ? "" : [$clock_net getName]}]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock $gate]
    incr clock_flops($clock)
  }
}
set flop_count [llength $flops]
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get clock_flops]] 0]

# flops behind one clock gate are kept together, at the mean height of the group,
# so that a chain seldom steps from one subtree of the clock into another and back
proc gate_order {flops order} {
  array set heights {}
  foreach flop $flops {
    if {[lindex $flop 4] ne ""} {
      lappend heights([lindex $flop 4]) [lindex $flop 2]
    }
  }
  set keyed {}
  foreach flop [lsort -integer $order -index 2 $flops] {
    set gate [lindex $flop 4]
    if {$gate eq ""} {
      set key [lindex $flop 2]
    } else {
      set key [expr {[tcl::mathop::+ {*}$heights($gate)] / double([llength $heights($gate)])}]
    }
    lappend keyed [list $key $flop]
  }
  return [lmap item [lsort -real $order -index 0 $keyed] {lindex $item 1}]
}

# sixteen strips by x, each climbing its west half and coming down its east half, so
# that every chain starts and ends near its scan pins on the south edge; flops of other
# clocks close the chain, which then changes clock once at most
set flops [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count}]
  set main {}
  set other {}
  foreach flop [lrange $flops $first [expr {$last - 1}]] {
    if {[lindex $flop 3] eq $main_clock} {
      lappend main $flop
    } else {
      lappend other $flop
    }
  }
  set half [expr {[llength $main] / 2}]
  set up [gate_order [lrange $main 0 [expr {$half - 1}]] -increasing]
  set down [gate_order [lrange $main $half end] -decreasing]
  set other [gate_order $other -decreasing]
  lappend chains [lmap flop [concat $up $down $other] {lindex $flop 0}]
  set first $last
}

# a synchronizer's first stage is followed by its own second stage, never by
# another flop or the scan output; swaps keep every chain's length
proc chain_position {chains inst} {
  set chain 0
  foreach members $chains {
    set index [lsearch -exact $members $inst]
    if {$index >= 0} {
      return [list $chain $index]
    }
    incr chain
  }
  error "scan: [$inst getName] is in no chain"
}

set synchronizers {}
foreach pattern $synchronizer_first_stages {
  set stage1 {}
  set stage2 {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp "(^|\[./\])${pattern}(_reg)?(\\\$.*)?\$" [$inst getName]]} {
      set stage1 $inst
    }
    if {[regexp "(^|\[./\])[string map {stage1 stage2} $pattern](_reg)?(\\\$.*)?\$" [$inst getName]]} {
      set stage2 $inst
    }
  }
  if {$stage1 eq {} || $stage2 eq {}} {
    error "scan: no synchronizer matches $pattern"
  }
  lappend synchronizers $stage1 $stage2
  lassign [chain_position $chains $stage1] chain index
  set members [lindex $chains $chain]
  if {$index == [llength $members] - 1} {
    lset chains $chain [lreplace $members end-1 end $stage1 [lindex $members end-1]]
    incr index -1
  }
  lassign [chain_position $chains $stage2] other other_index
  set follower [lindex $chains $chain [expr {$index + 1}]]
  lset chains $other $other_index $follower
  lset chains $chain [expr {$index + 1}] $stage2
}
foreach {stage1 stage2} $synchronizers {
  lassign [chain_position $chains $stage1] chain index
  if {[lindex $chains $chain [expr {$index + 1}]] ne $stage2} {
    error "scan: [$stage1 getName] is not followed by [$stage2 getName]"
  }
}

# stitch, QN of each flop to SI of the next
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out flops inversions, then the flops from scan_in to scan_out"
set chain 0
foreach members $chains {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [port_net $block $scan_in]
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $block $inst]
  }

  # the scan output was tied low, through a port buffer or not
  set out_net [port_net $block $scan_out]
  set inversions [llength $members]
  set driver [$out_net getFirstOutput]
  set tie {}
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    if {[$buffer_input getNet] ne "NULL" && [[$buffer_input getNet] getFirstOutput] ne "NULL"} {
      set tie [[[$buffer_input getNet] getFirstOutput] getInst]
    }
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  }

  # drop the tie cell once it drives nothing
  if {$tie ne {} && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || [$tie_net getITermCount] == 1} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
  }

  puts $chain_file "chain $chain $scan_in $scan_out [llength $members] $inversions"
  foreach inst $members {
    puts $chain_file [string map {\\[ [ \\] ]} [$inst getName]]
  }
  incr chain
}
close $chain_file

# clock changes along the chains, for the shift-mode hold repair
set clock_changes 0
foreach members $chains {
  set previous {}
  foreach inst $members {
    set clock [clock_root [[$inst findITerm CLK] getNet] $clock_sources]
    if {$previous ne {} && $clock ne $previous} {
      incr clock_changes
    }
    set previous $clock
  }
}
puts "scan: $clock_changes clock changes along the chains"

set lengths [lmap members $chains {llength $members}]
puts "scan: $flop_count flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
