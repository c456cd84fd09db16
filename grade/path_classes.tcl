set flow_dir flow
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLASS_SPEF)
}

# classes in the order they are tried, each a pattern on the start and end points
set classes {
  ports              {port *}
  axi                {clock axi_clk}
  sram_inputs        {end u_payload.u_ram_*}
  payload_to_bypass  {start u_payload.u_ram_*}
  counter_read       {start u_regs.counter_q*}
  result_to_operand  {start u_bypass.* end u_bypass.*_opnd*}
  dispatch_to_ready  {start u_dispatch.* end u_station.ready_q*}
  dispatch_to_capture {start u_dispatch.* end u_capture.*}
  wakeup_and_select  {any {u_station.* u_wakeup.* u_select.* u_issue_*}}
  other              {any *}
}

proc path_class {start end start_clock end_clock is_port} {
  global classes
  foreach {name rule} $classes {
    set match 1
    foreach {kind pattern} $rule {
      switch $kind {
        port  { set match [expr {$match && $is_port}] }
        clock { set match [expr {$match && ($start_clock eq $pattern || $end_clock eq $pattern)}] }
        start { set match [expr {$match && [string match $pattern $start]}] }
        end   { set match [expr {$match && [string match $pattern $end]}] }
        any {
          set hit 0
          foreach item $pattern {
            if {[string match $item $start] || [string match $item $end]} {
              set hit 1
            }
          }
          set match [expr {$match && $hit}]
        }
      }
    }
    if {$match} {
      return $name
    }
  }
}

# a path from a reset port has no launching clock
proc clock_name {path property} {
  set clock [get_property $path $property]
  return [expr {$clock eq {} ? "" : [get_full_name $clock]}]
}

foreach {name rule} $classes {
  set count($name) 0
  set worst($name) ""
  set total($name) 0.0
  set example($name) ""
  set timed($name) 0
}

# every endpoint at the slow corner with its worst path; those under the slack limit are counted
set slack_limit [expr {[info exists ::env(CLASS_SLACK_LIMIT)] ? $::env(CLASS_SLACK_LIMIT) : 0.0}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint]
set lines {}
set counted 0
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set is_port [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
  set class [path_class $start $end [clock_name $path startpoint_clock] [clock_name $path endpoint_clock] $is_port]
  incr timed($class)
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if {$slack >= $slack_limit} continue
  incr counted
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  lappend lines [format "%-19s %8.1f  %s -> %s" $class $slack $start $end]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%d endpoints timed at the slow corner, %d under %.1f ps, worst %.1f ps, total negative %.1f ps" \
                [llength $paths] $counted $slack_limit [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report ""
puts $report [format "%-19s %7s %7s %11s %12s  %s" class timed under "worst (ps)" "sum under" "worst path"]
foreach {name rule} $classes {
  if {$timed($name) == 0} {
    puts $report [format "%-19s %7d %7d %11s %12s" $name 0 0 - -]
  } else {
    puts $report [format "%-19s %7d %7d %11.1f %12.1f  %s" $name $timed($name) $count($name) $worst($name) \
                    $total($name) $example($name)]
  }
}
puts $report ""
puts $report [format "hold at the fast corner: worst %.1f ps" [worst_slack -min -corner fast]]

# each SLVT cell counted in the class of the worst path through it
if {[info exists ::env(CLASS_VT)]} {
  foreach {name rule} $classes {
    set slvt($name) 0
  }
  set slvt(untimed) 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {$pins eq {} || [catch {find_timing_paths -through [lindex $pins 0] -path_delay max -corner slow \
                                  -group_path_count 1} found] || $found eq {}} {
      incr slvt(untimed)
      continue
    }
    set path [lindex $found 0]
    foreach candidate $found {
      if {[get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set is_port [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
    incr slvt([path_class [get_full_name $start_pin] [get_full_name $end_pin] \
                 [clock_name $path startpoint_clock] [clock_name $path endpoint_clock] $is_port])
  }
  puts $report ""
  puts $report "SLVT cells by the class of their worst path"
  foreach name [concat [dict keys $classes] untimed] {
    puts $report [format "%-19s %9d" $name $slvt($name)]
  }
  # every cell on the result-to-operand paths, up to eight a data pin, whatever its worst path
  set sources [get_cells -filter "ref_name =~ SDFH*" {u_bypass.*_res_q* u_bypass.*_hist*}]
  set operands [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_bypass.*_opnd*] -filter "name == D"]
  set forwarding [find_timing_paths -from $sources -to $operands -path_delay max -corner slow -group_path_count 100000 \
                    -endpoint_path_count 8]
  array set on_path {}
  foreach path $forwarding {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set cell [get_property $pin instance]
        set on_path([get_full_name $cell]) [get_property $cell ref_name]
      }
    }
  }
  set forwarding_slvt 0
  foreach {name master} [array get on_path] {
    if {[string match *_SL $master]} {
      incr forwarding_slvt
    }
  }
  puts $report ""
  puts $report [format "result to operand: %d paths into %d data pins, %d cells on them, %d of them SLVT" \
                  [llength $forwarding] [llength $operands] [array size on_path] $forwarding_slvt]
}

puts $report ""
foreach line [lsort -real -index 1 $lines] {
  puts $report $line
}
close $report
