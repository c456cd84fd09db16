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

foreach {name rule} $classes {
  set count($name) 0
  set worst($name) ""
  set total($name) 0.0
  set example($name) ""
}

# every endpoint under the slack limit at the slow corner, with its worst path
set slack_limit [expr {[info exists ::env(CLASS_SLACK_LIMIT)] ? $::env(CLASS_SLACK_LIMIT) : 0.0}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $slack_limit -unique_paths_to_endpoint]
set report [open $::env(CLASS_REPORT) w]
set lines {}
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set is_port [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock [get_full_name [get_property $path endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock $is_port]
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  lappend lines [format "%-19s %8.1f  %s -> %s" $class $slack $start $end]
}

puts $report [format "endpoints under %.1f ps at the slow corner: %d, worst %.1f ps, total negative %.1f ps" \
                $slack_limit [llength $paths] [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report ""
puts $report [format "%-19s %9s %11s %12s  %s" class endpoints "worst (ps)" "sum (ps)" "worst path"]
foreach {name rule} $classes {
  if {$count($name) == 0} {
    puts $report [format "%-19s %9d %11s %12s" $name 0 - -]
  } else {
    puts $report [format "%-19s %9d %11.1f %12.1f  %s" $name $count($name) $worst($name) $total($name) $example($name)]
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
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set path [find_timing_paths -through [lindex $pins 0] -path_delay max -corner slow -group_path_count 1]
    if {$path eq {}} {
      incr slvt(untimed)
      continue
    }
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set is_port [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
    incr slvt([path_class [get_full_name $start_pin] [get_full_name $end_pin] \
                 [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] $is_port])
  }
  puts $report ""
  puts $report "SLVT cells by the class of their worst path"
  foreach name [concat [dict keys $classes] untimed] {
    puts $report [format "%-19s %9d" $name $slvt($name)]
  }
}

puts $report ""
foreach line [lsort -real -index 1 $lines] {
  puts $report $line
}
close $report
