set flow_dir [file dirname [info script]]
set item $::env(CHECK)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir $check_dir
set misses 0
set budgets {}

# the views may name the cell apart from the RTL's top module fprs
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "fprs"}]

proc pass {name text} {
  puts "pass $name: $text"
}

proc fail {name text} {
  puts "FAIL $name: $text"
  incr ::misses
}

# every view's names are checked, but views that keep the RTL's name report
# only a wrong one, so that the releases' check reports repeat byte for byte
proc cell_verdict {name good text} {
  if {!$good} {
    fail $name "$text, expected $::cell alone"
  } elseif {$::cell ne "fprs"} {
    pass $name $text
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the core clock's period is the design's own, from its functional constraints
if {![regexp -line {^create_clock -name clk -period (\S+) } [read_text $::env(FUNC_SDC)] -> clock_period]} {
  error "no period of clk in $::env(FUNC_SDC)"
}

proc ps {value} {
  format %.1f $value
}

# abstract view against the final DEF and the pin script
proc check_lef {} {
  global flow_dir views_dir cell build_dir signal_layers site_name tech_lef cell_lefs macro_lef
  global corridor_layer corridor_tracks corridor_spacing_tracks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $build_dir/final.def
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set dbu [$block getDbUnitsPerMicron]
  set ::dbu $dbu
  set die_area [$block getDieArea]
  set die [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]

  # abstract, every line accounted for
  set pins {}
  set uses {}
  set obstructions {}
  set size {}
  set section ""
  set unparsed {}
  set macros {}
  set foreign {}
  set ends {}
  set number {-?\d+(?:\.\d+)?}
  foreach line [split [read_text $views_dir/$cell.lef] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -inline -all {\S+} $line]
    set line [join $words " "]
    set keyword [lindex $words 0]
    if {[regexp "^RECT ($number) ($number) ($number) ($number) ;$" $line -> x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer {*}$box]
      } else {
        lappend unparsed $line
      }
    } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $line -> width height]} {
      set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set uses $pin SIGNAL
      dict set pins $pin {}
    } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $section eq "pin"} {
      dict set uses $pin $use
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      if {$section ni {pin obs}} {
        lappend unparsed $line
      }
    } elseif {$line eq "OBS"} {
      set section obs
    } elseif {$line eq "END" && $section eq "obs"} {
      set section ""
    } elseif {$section eq "pin" && $words eq [list END $pin]} {
      set section ""
    } elseif {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE MACRO FOREIGN CLASS ORIGIN SYMMETRY
                           DIRECTION PORT END}} {
      if {$keyword eq "MACRO"} {
        lappend macros [lindex $words 1]
      } elseif {$keyword eq "FOREIGN"} {
        lappend foreign [lindex $words 1]
      } elseif {$keyword eq "END" && [llength $words] == 2 && [lindex $words 1] ni {LIBRARY UNITS}} {
        lappend ends [lindex $words 1]
      }
    } else {
      lappend unparsed $line
    }
  }
  if {$unparsed ne {}} {
    fail lef_parse "[llength $unparsed] lines not understood, the first: [lindex $unparsed 0]"
  } else {
    pass lef_parse "[dict size $pins] pins, [llength $obstructions] obstruction rectangles"
  }
  cell_verdict lef_cell [expr {$macros eq [list $cell] && [lsort -unique [concat $foreign $ends]] eq [list $cell]}] \
    "MACRO [join $macros {, }], FOREIGN [join $foreign {, }], END [join $ends {, }]"

  if {$size eq [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]} {
    pass lef_size "SIZE [join [lmap value $size {expr {double($value) / $dbu}}] { by }] um is the final DEF's die"
  } else {
    fail lef_size "SIZE [join [lmap value $size {expr {double($value) / $dbu}}] { by }] um, the final DEF's die is\
      [expr {double([lindex $die 2] - [lindex $die 0]) / $dbu}] by [expr {double([lindex $die 3] - [lindex $die 1]) / $dbu}] um"
  }

  # the pin script is run with place_pin recording, so the expected side, layer
  # and order come from its own lists and rules.
  set ::expected {}
  rename place_pin ::place_pin_tool
  proc ::place_pin {args} {
    set name [lindex $args [expr {[lsearch -exact $args -pin_name] + 1}]]
    set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
    set location [lindex $args [expr {[lsearch -exact $args -location] + 1}]]
    dict set ::expected $name [list $layer {*}$location]
  }
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
  }
  namespace eval :: [list set db $db]
  namespace eval :: [list set block $block]
  namespace eval :: [list set dbu $dbu]
  namespace eval :: [list set site $site]
  namespace eval :: [list source $flow_dir/pins.tcl]
  rename ::place_pin {}
  rename ::place_pin_tool ::place_pin

  lassign $die die_x1 die_y1 die_x2 die_y2
  set want {}
  set have {}
  set counts {}
  set wrong {}
  set missing {}
  foreach name [dict keys $::expected] {
    lassign [dict get $::expected $name] layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set side [expr {$x == $die_x1 ? "west" : $x == $die_x2 ? "east" : $y == $die_y1 ? "south" : $y == $die_y2 ? "north" : "inside"}]
    dict lappend want $side [list $name [expr {$side in {east west} ? $y : $x}]]
    if {![dict exists $pins $name]} {
      lappend missing $name
      continue
    }
    set shapes [dict get $pins $name]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set found_side none
    if {$shapes ne {}} {
      lassign [lindex $shapes 0] - x1 y1 x2 y2
      set found_side [expr {$x1 == $die_x1 ? "west" : $x2 == $die_x2 ? "east" : $y1 == $die_y1 ? "south" : $y2 == $die_y2 ? "north" : "inside"}]
      dict lappend have $found_side [list $name [expr {$found_side in {east west} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]]
    }
    if {$layers ne [list $layer] || $found_side ne $side} {
      lappend wrong "$name on $found_side [join $layers ,] for $side $layer"
    }
  }
  set extra [lmap name [dict keys $pins] {
    if {[dict get $uses $name] ne "SIGNAL" || [dict exists $::expected $name]} continue
    set name
  }]
  set out_of_order {}
  foreach side {north east south west} {
    set expected_order [lmap entry [lsort -integer -index 1 [expr {[dict exists $want $side] ? [dict get $want $side] : {}}]] {lindex $entry 0}]
    set found_order [lmap entry [lsort -integer -index 1 [expr {[dict exists $have $side] ? [dict get $have $side] : {}}]] {lindex $entry 0}]
    if {$found_order ne $expected_order} {
      for {set index 0} {[lindex $found_order $index] eq [lindex $expected_order $index]} {incr index} {}
      lappend out_of_order "$side pin $index is [lindex $found_order $index], expected [lindex $expected_order $index]"
    }
    lappend counts "[llength $expected_order] $side"
  }
  if {$wrong ne {} || $missing ne {} || $extra ne {} || $out_of_order ne {}} {
    set reasons {}
    if {$wrong ne {}} { lappend reasons "[llength $wrong] on a wrong side or layer ([lindex $wrong 0])" }
    if {$missing ne {}} { lappend reasons "[llength $missing] missing ([lindex $missing 0])" }
    if {$extra ne {}} { lappend reasons "[llength $extra] not in the pin script ([lindex $extra 0])" }
    if {$out_of_order ne {}} { lappend reasons "out of order: [join $out_of_order {, }]" }
    fail lef_pins [join $reasons {; }]
  } else {
    pass lef_pins "[join $counts {, }], each on its side and layer, in the pin script's order"
  }

  # every signal pin's shapes exactly as in the final DEF
  set differ {}
  set compared 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend want [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set found [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    incr compared
    if {[lsort $want] ne [lsort $found]} {
      lappend differ $name "LEF [join [lmap shape $found {shape_text $shape}] ,], DEF [join [lmap shape $want {shape_text $shape}] ,]"
    }
  }
  if {$differ ne {}} {
    fail lef_pin_shapes "[dict size $differ] of $compared signal pins differ from the final DEF ([join [dict keys $differ] {, }]),\
      such as [lindex $differ 0] [lindex $differ 1]"
  } else {
    pass lef_pin_shapes "$compared signal pins, each on the final DEF's layer and rectangle"
  }
  set ::lef_pins $pins
  set ::lef_obstructions $obstructions

  # nothing above the block's top signal layer
  set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  set high {}
  foreach name [dict keys $pins] {
    foreach shape [dict get $pins $name] {
      set layer [$tech findLayer [lindex $shape 0]]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend high "pin $name on [lindex $shape 0]"
      }
    }
  }
  foreach shape $obstructions {
    set layer [$tech findLayer [lindex $shape 0]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      lappend high "obstruction on [lindex $shape 0]"
    }
  }
  if {$high ne {}} {
    fail lef_layers "[llength $high] shapes above [lindex [split $signal_layers -] end], such as [lindex $high 0]"
  } else {
    pass lef_layers "no pin or obstruction above [lindex [split $signal_layers -] end]"
  }

  # keep-out open on the layers the floorplan blocks
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages $blockage }
  }
  if {[llength $blockages] != 1} {
    fail lef_keepout "[llength $blockages] placement blockages in the final layout, expected the keep-out alone"
    return
  }
  set hole [[lindex $blockages 0] getBBox]
  set hole_box [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]]
  lassign $hole_box hole_x1 hole_y1 hole_x2 hole_y2
  set keepout_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $hole_box} {
      lappend keepout_layers [[$box getTechLayer] getName]
    }
  }
  set over {}
  foreach shape [concat $obstructions [concat {*}[dict values $pins]]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $keepout_layers && $x1 < $hole_x2 && $x2 > $hole_x1 && $y1 < $hole_y2 && $y2 > $hole_y1} {
      lappend over $shape
    }
  }
  set hole_text [join [lmap value $hole_box {format %.3f [expr {double($value) / $dbu}]}] " "]
  if {$keepout_layers eq {}} {
    fail lef_keepout "the final layout has no keep-out obstructions"
  } elseif {$over ne {}} {
    fail lef_keepout "[llength $over] shapes over the keep-out $hole_text, such as [lindex $over 0]"
  } else {
    pass lef_keepout "nothing on [join $keepout_layers ,] over the keep-out $hole_text"
  }
}

proc shape_text {shape} {
  global dbu
  lassign $shape layer x1 y1 x2 y2
  return "$layer [join [lmap value [list $x1 $y1 $x2 $y2] {format %.3f [expr {double($value) / $dbu}]}] " "]"
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  expr {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1}
}

# monitor corridor: one obstruction of the floorplan on its layer, from the
# keep-out to the east edge, with no block shape in it in the final DEF or the LEF
proc check_corridor {} {
  global corridor_layer corridor_tracks corridor_spacing_tracks dbu
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages $blockage }
  }
  set keepout [[lindex $blockages 0] getBBox]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $corridor_layer} {
      lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $corridors] != 1} {
    fail lef_corridor "[llength $corridors] routing blockages on $corridor_layer in the final DEF, expected the corridor alone"
    return
  }
  set corridor [lindex $corridors 0]
  lassign $corridor x1 y1 x2 y2
  set layer [[[ord::get_db] getTech] findLayer $corridor_layer]
  set tracks [llength [lmap track [[$block findTrackGrid $layer] getGridY] {
    if {$track <= $y1 || $track >= $y2} continue
    set track
  }]]
  set text "$corridor_layer [join [lmap value $corridor {format %.3f [expr {double($value) / $dbu}]}] " "]"
  set wanted [expr {$corridor_tracks + 2 * $corridor_spacing_tracks}]
  if {$x1 != [$keepout xMin] || $x2 != [$die xMax] || $y1 < [$keepout yMin] || $y2 > [$keepout yMax] || $tracks != $wanted} {
    fail lef_corridor "corridor $text holds $tracks tracks from x [format %.3f [expr {double($x1) / $dbu}]],\
      expected $wanted from the keep-out's west side to the east edge"
    return
  }

  # routed wires and vias on the corridor's layer
  set inside {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $corridor]} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$corridor_layer in $layers} {
          lappend inside [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {![overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $corridor]} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $corridor]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {$corridor_layer in $layers} {
        lappend inside [$net getName]
      }
    }
  }
  set lef_inside {}
  foreach item [concat $::lef_obstructions [concat {*}[dict values $::lef_pins]]] {
    if {[lindex $item 0] eq $corridor_layer && [overlaps [lrange $item 1 4] $corridor]} {
      lappend lef_inside [shape_text $item]
    }
  }
  if {$inside ne {} || $lef_inside ne {}} {
    set reasons {}
    if {$inside ne {}} { lappend reasons "[llength $inside] routed shapes in the final DEF, of [lindex $inside 0]" }
    if {$lef_inside ne {}} { lappend reasons "[llength $lef_inside] LEF shapes, such as [lindex $lef_inside 0]" }
    fail lef_corridor "corridor $text is not clear: [join $reasons {; }]"
  } else {
    pass lef_corridor "corridor $text, $tracks tracks, clear of block shapes in the final DEF and the LEF"
  }

  # strap segments over the keep-out, offered as supply pins on the corridor's layer
  set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  set misses {}
  set offered 0
  foreach name {VDD VSS} {
    set want {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $corridor_layer} continue
        if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout_box]} continue
        lappend want [list $corridor_layer [expr {max([$box xMin], [$keepout xMin])}] [expr {max([$box yMin], [$keepout yMin])}] \
                        [expr {min([$box xMax], [$keepout xMax])}] [expr {min([$box yMax], [$keepout yMax])}]]
      }
    }
    set found [lsearch -all -inline -index 0 [expr {[dict exists $::lef_pins $name] ? [dict get $::lef_pins $name] : {}}] $corridor_layer]
    if {$want eq {} || [lsort $want] ne [lsort $found]} {
      lappend misses "$name has [llength $found] $corridor_layer shapes in the LEF for [llength $want] strap segments"
    }
    foreach shape $found {
      foreach obstruction $::lef_obstructions {
        if {[lindex $obstruction 0] eq $corridor_layer && [overlaps [lrange $obstruction 1 4] [lrange $shape 1 4]]} {
          lappend misses "$name [shape_text $shape] under an obstruction"
        }
      }
    }
    incr offered [llength $found]
  }
  if {$misses ne {}} {
    fail lef_supply "[join $misses {; }]"
  } else {
    pass lef_supply "$offered $corridor_layer strap segments over the keep-out are VDD and VSS pin shapes, none obstructed"
  }
}

# port budgets, as the chip's registers see them. Shift times every port
# against the core clock, and scan_en, free in the shift views, takes the
# scan inputs' budget.
proc port_budgets {launch_clk launch_axi resets} {
  global mode
  if {$mode eq "shift"} {
    set launch_axi $launch_clk
    set groups {
      scan_en    in   2000  core
      scan_in*   in   2000  core
      scan_out*  out  2000  core
      disp_*     in   610   core
      add_res_*  in   610   core
      mul_res_*  in   610   core
      ld_*       in   610   core
      axi_clk_en in   610   core
      s_axi_*    in   1110  core
      disp_ready out  500   core
      add_iss_*  out  500   core
      mul_iss_*  out  500   core
      pipe_hold  out  500   core
      ld_hold    out  500   core
      s_axi_*    out  1110  core
    }
  } else {
    set groups {
      disp_*     in   445   core
      disp_ready out  500   core
      add_iss_*  out  500   core
      mul_iss_*  out  500   core
      pipe_hold  out  500   core
      add_res_*  in   555   core
      mul_res_*  in   555   core
      ld_*       in   610   core
      ld_hold    out  500   core
      s_axi_*    in   1110  axi
      s_axi_*    out  1110  axi
      axi_clk_en in   555   core
      scan_en    in   500   core
      scan_in*   in   500   core
      scan_out*  out  500   core
    }
  }
  foreach {pattern direction budget clock} $groups {
    set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $pattern]
    if {$ports eq {}} {
      error "no $direction ports $pattern"
    }
    set clock [expr {$clock eq "core" ? $launch_clk : $launch_axi}]
    foreach port $ports {
      dict set ::budgets [get_full_name $port] [list $budget [get_property [get_clocks $clock] period]]
    }
    if {$direction eq "in"} {
      set_input_delay -clock $clock -max $budget $ports
      set_input_delay -clock $clock -min 0 $ports
    } else {
      set_output_delay -clock $clock -max $budget $ports
      set_output_delay -clock $clock -min 0 $ports
    }
  }
  set_load 5 [all_outputs]
  reset_budgets $launch_clk $launch_axi $resets
}

# a view's reset arcs count from the clock like any input, so the comparison
# times the resets that way on both sides; the harness keeps the bound.
proc reset_budgets {launch_clk launch_axi resets} {
  if {$resets eq "bound"} {
    # the timer reads the caller's frame as a list for exceptions on pins, which fails inside a proc.
    uplevel #0 {set_max_delay -ignore_clock_latency $clock_period -from [get_ports {rst_n axi_rst_n}]}
  } else {
    foreach {port clock} [list rst_n $launch_clk axi_rst_n $launch_axi] {
      set_input_delay -clock $clock -source_latency_included -network_latency_included -max 0 [get_ports $port]
      dict set ::budgets $port [list 0 [get_property [get_clocks $clock] period]]
    }
  }
  uplevel #0 {set_false_path -hold -from [get_ports {rst_n axi_rst_n}]}
}

# {port {direction setup hold}} in ps; setup and hold are the port's check
# values for an input and its latest and earliest clock to output for an output
proc port_figures {} {
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    dict set figures $name [list $direction $late $early]
  }
  return $figures
}

# in func the cell's clock pin carries both clocks, and the AXI clock's edges are every second core edge.
proc harness_clocks {} {
  global mode
  if {$mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
    return
  }
  create_clock -name clk -period $::clock_period [get_ports clk]
  create_clock -name axi_clk -period [expr {2 * $::clock_period}] -add [get_ports clk]
}

# the view's checks carry the block's derates and its delays do not, so the
# harness derates its cell delays as the chip does.
proc chip_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# one harness cell: the view's ports wired to top ports of the same name
proc read_harness {lib_file} {
  global check_dir corner mode cell
  read_liberty $lib_file
  set ports {}
  set bits {}
  foreach pin [get_lib_pins */$cell/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
      continue
    }
    lappend ports $name
    set direction($name) [get_property $pin direction]
  }
  if {[llength $ports] == 0} {
    error "no cell $cell in $lib_file"
  }
  set netlist $check_dir/harness_${mode}_$corner.v
  set channel [open $netlist w]
  puts $channel "module harness ([join $ports {, }]);"
  foreach name $ports {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $channel "  $direction($name) $range$name;"
  }
  puts $channel "  $cell u_fprs ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design harness
}

# the routed block's own port timing, one corner, reference to the clock port
proc check_block {} {
  global flow_dir views_dir cell check_dir corner mode build_dir liberty_files fast_liberty_files
  if {$corner eq "fast"} {
    set liberty_files $fast_liberty_files
  }
  uplevel #0 [list source $flow_dir/libraries.tcl]
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  # port budgets are taken from the clock's edge at the clock port, as a view's
  # arcs are, so at_mean_arrival is replaced by a procedure that names the
  # clock alone and keeps the AXI clock's latency off its ports.
  set template [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
  set text [read_text $template]
  set replacement "proc at_mean_arrival {clock} { list -clock \$clock -source_latency_included -network_latency_included }"
  if {[regsub -line {^source \S*sdc\.tcl$} $text $replacement text] != 1
      || [regsub -all -line {^set_(max_delay|false_path) .*\{rst_n axi_rst_n\}.*$} $text "" text] != 2} {
    fail block_${mode}_$corner "no at_mean_arrival source or reset bound to replace in $template"
    return
  }
  set sdc $check_dir/block_${mode}_$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  set ::env(FUNC_SDC) $sdc
  uplevel #0 [list source $flow_dir/timing.tcl]
  set_propagated_clock [all_clocks]
  reset_budgets clk [expr {$mode eq "shift" ? "clk" : "axi_clk"}] clocked
  # the parasitics of a renamed cell name another design than the database,
  # which the timer warns of and reads all the same
  read_spef $views_dir/$cell.spef
  set figures [port_figures]
  set channel [open $check_dir/block_${mode}_$corner.tsv w]
  dict for {name values} $figures {
    puts $channel [join [list $name {*}$values] \t]
  }
  close $channel
  pass block_${mode}_$corner "[dict size $figures] ports timed on the routed block in $mode"
}

# the view's arcs against the block's port timing, under the same budgets
proc check_liberty {} {
  global views_dir cell check_dir corner mode

  # library and cell names; a view of another cell is not compared
  set lib_file $views_dir/${cell}_${mode}_$corner.lib
  set text [read_text $lib_file]
  set libraries [lmap {- name} [regexp -all -inline -line {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]
  set cells [lmap {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]
  set library [expr {[info exists ::env(VIEW_LIBRARY)] ? $::env(VIEW_LIBRARY) : "fprs"}]
  set good [expr {$libraries eq [list ${library}_${mode}_$corner] && $cells eq [list $cell]
                  && ($library eq $cell || [string match ${cell}_* $library])}]
  cell_verdict liberty_cell_${mode}_$corner $good "library [join $libraries {, }] with cell [join $cells {, }]"
  if {!$good} {
    return
  }

  read_harness $lib_file
  harness_clocks
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    set_false_path -from clk -to axi_clk
    set_false_path -from axi_clk -to clk
  }
  set_clock_uncertainty -setup 33 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  chip_derates
  port_budgets clk axi_clk clocked
  set view [port_figures]
  set channel [open $check_dir/view_${mode}_$corner.tsv w]
  dict for {name values} $view {
    puts $channel [join [list $name {*}$values] \t]
  }
  close $channel

  set block {}
  foreach line [split [string trim [read_text $check_dir/block_${mode}_$corner.tsv]] \n] {
    lassign [split $line \t] name direction late early
    dict set block $name [list $direction $late $early]
  }
  set worst {}
  set worst_gap -1
  set misses {}
  dict for {name values} $block {
    if {![dict exists $view $name]} {
      lappend misses "$name missing"
      continue
    }
    lassign $values direction block_late block_early
    lassign [dict get $view $name] - view_late view_early
    lassign [dict get $::budgets $name] budget period
    foreach kind {late early} block_slack [list $block_late $block_early] view_slack [list $view_late $view_early] {
      set label [expr {$direction eq "input" ? ($kind eq "late" ? "setup" : "hold") : ($kind eq "late" ? "latest output" : "earliest output")}]
      if {"INF" in [list $block_slack $view_slack]} {
        if {$block_slack ne $view_slack} {
          lappend misses "$name $label timed on one side only"
        }
        continue
      }
      # budgets are equal on both sides, so the figures differ as the slacks do.
      if {$kind eq "late"} {
        set block_figure [expr {$period - 33 - $budget - $block_slack}]
        set view_figure [expr {$period - 33 - $budget - $view_slack}]
      } elseif {$direction eq "input"} {
        set block_figure [expr {-8 - $block_slack}]
        set view_figure [expr {-8 - $view_slack}]
      } else {
        set block_figure [expr {8 + $block_slack}]
        set view_figure [expr {8 + $view_slack}]
      }
      set gap [expr {abs($view_figure - $block_figure)}]
      set limit [expr {max(5.0, 0.02 * abs($block_figure))}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst "$name $label, view [ps $view_figure] ps, block [ps $block_figure] ps"
      }
      if {$gap > $limit} {
        lappend misses "$name $label off by [ps $gap] ps"
      }
    }
  }
  if {[dict size $block] == 0} {
    fail liberty_${mode}_$corner "no block port timing in block_${mode}_$corner.tsv"
  } elseif {$misses ne {}} {
    fail liberty_${mode}_$corner "[llength $misses] port figures disagree, such as [lindex $misses 0]; worst $worst"
  } else {
    pass liberty_${mode}_$corner "[dict size $block] ports within 2% or 5 ps, worst gap [ps $worst_gap] ps ($worst)"
  }
}

# budgets count from the registers' clock arrival, so the chip's clocks
# carry the view's own clock insertion as source latency.
proc check_harness {} {
  global views_dir cell corner mode
  set check harness_${mode}_$corner
  set lib_file $views_dir/${cell}_${mode}_$corner.lib
  read_harness $lib_file
  set text [read_text $lib_file]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> tree($kind)]} {
      fail $check "no ${kind}_clock_tree_path in [file tail $lib_file]"
      return
    }
  }
  harness_clocks
  if {$mode eq "shift"} {
    create_clock -name chip_clk -period 5000
    set_propagated_clock [get_clocks clk]
    set chip_clocks chip_clk
  } else {
    create_clock -name chip_clk -period $::clock_period
    create_clock -name chip_axi_clk -period [expr {2 * $::clock_period}]
    set_propagated_clock [get_clocks {clk axi_clk}]
    set chip_clocks {chip_clk chip_axi_clk}
    foreach {from to} {chip_clk axi_clk chip_axi_clk clk axi_clk chip_clk clk chip_axi_clk} {
      set_false_path -from $from -to $to
    }
  }
  foreach clock $chip_clocks {
    set_clock_latency -source -early $tree(min) [get_clocks $clock]
    set_clock_latency -source -late $tree(max) [get_clocks $clock]
  }
  set_clock_uncertainty -setup 33 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  chip_derates
  port_budgets chip_clk [lindex $chip_clocks end] bound
  set setup INF
  set hold INF
  set output_hold INF
  dict for {name values} [port_figures] {
    lassign $values direction late early
    if {$late ne "INF" && ($setup eq "INF" || $late < $setup)} { set setup $late; set setup_port $name }
    if {$early ne "INF" && ($hold eq "INF" || $early < $hold)} { set hold $early; set hold_port $name }
    if {$direction eq "output" && $early ne "INF" && ($output_hold eq "INF" || $early < $output_hold)} {
      set output_hold $early
      set output_hold_port $name
    }
  }
  if {$setup eq "INF" || $hold eq "INF" || $output_hold eq "INF"} {
    fail $check "no timed port in the harness"
  } elseif {$setup < 0 || $hold < 0} {
    fail $check "setup [ps $setup] ps at $setup_port, hold [ps $hold] ps at $hold_port"
  } else {
    pass $check "$mode budgets met, setup [ps $setup] ps at $setup_port, hold [ps $hold] ps at $hold_port, outputs' hold [ps $output_hold] ps at $output_hold_port"
  }
}

proc count_sdc {args} {
  incr ::sdc_count
}

# plain SDC: read in an interpreter that knows only the SDC commands, so
# that a variable, procedure, source or any other Tcl stops it
proc check_plain_sdc {file name} {
  set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
                set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path
                get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks}
  set ::sdc_count 0
  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    interp hide $reader $command
  }
  foreach command $commands {
    interp alias $reader $command {} count_sdc
  }
  set status [catch {interp eval $reader [read_text $file]} message]
  interp delete $reader
  if {$status} {
    fail $name "not plain SDC: $message"
  } else {
    pass $name "plain SDC, $::sdc_count commands and queries, no variable, source or procedure"
  }
}

# hand-off netlist, parasitics and constraints against the sign-off figures and
# the endpoints that sign-off times, read from the hand-off folder and the kit's
# Liberty alone
proc check_netlist {} {
  global views_dir cell corner mode
  set name netlist_${mode}_$corner
  set sdc $views_dir/${cell}_$mode.sdc
  set spef $views_dir/$cell.spef
  if {$corner eq "slow"} {
    check_plain_sdc $sdc sdc_$mode
  }

  # the cell's name in the netlist, the parasitics' header and the
  # constraints; constraints without current_design apply to fprs
  set modules [lmap {- module} [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} [read_text $views_dir/$cell.v]] {set module}]
  set designs {}
  set channel [open $spef]
  while {[gets $channel line] >= 0 && [string index $line 0] eq "*" && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      lappend designs $design
    }
  }
  close $channel
  set sdc_designs [lmap {- design} [regexp -all -inline -line {^\s*current_design\s+(\S+)} [read_text $sdc]] {set design}]
  if {$sdc_designs eq {} && $cell eq "fprs"} {
    set sdc_designs fprs
  }
  set named [expr {$modules eq [list $cell] && $designs eq [list $cell] && $sdc_designs eq [list $cell]}]
  if {$corner eq "slow"} {
    if {$mode eq "func"} {
      cell_verdict netlist_cell [expr {$modules eq [list $cell]}] "module [join $modules {, }] in [file tail $views_dir/$cell.v]"
      cell_verdict spef_cell [expr {$designs eq [list $cell]}] "*DESIGN [join $designs {, }] in [file tail $spef]"
    }
    cell_verdict sdc_cell_$mode [expr {$sdc_designs eq [list $cell]}] "current_design [join $sdc_designs {, }] in [file tail $sdc]"
  }
  if {!$named} {
    fail $name "the netlist, parasitics and constraints do not all name $cell alone"
    return
  }

  set count 0
  foreach line [split [read_text $views_dir/${cell}_libraries.txt] \n] {
    if {[lindex $line 0] eq $corner} {
      read_liberty [file join $::env(PLATFORM_DIR) [lindex $line 1]]
      incr count
    }
  }
  if {$count == 0} {
    fail $name "no $corner Liberty in ${cell}_libraries.txt"
    return
  }
  read_liberty $views_dir/fakeregfile_64x64.lib
  read_verilog $views_dir/$cell.v
  link_design $cell
  set channel [open $spef]
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER (\S)} $line -> divider]} {}
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info commands at_mean_arrival] ne {} || [namespace exists ::clock_arrival]} {
    fail $name "the session holds the sign-off command's procedures"
    return
  }

  # every port constrained; the resets carry their bound in place of a budget
  with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay}
  set unconstrained {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^\S+$} $line] && $line ni {rst_n axi_rst_n}} {
      lappend unconstrained $line
    }
  }
  foreach port {rst_n axi_rst_n} {
    if {[get_property [get_ports $port] slack_max] eq "INF"} {
      lappend unconstrained $port
    }
  }
  if {$unconstrained ne {}} {
    fail $name "[llength $unconstrained] ports without a budget in [file tail $sdc], such as [lindex $unconstrained 0]"
    return
  }

  package require json
  set figures [dict get [::json::json2dict [read_text $::env(SIGNOFF_REPORT)]] figures]
  set side [expr {$corner eq "fast" ? "hold" : "setup"}]
  set key ${side}_slack_${mode}_[expr {$corner eq "fast" ? "FF" : "SS"}]_ns
  if {![dict exists $figures $key]} {
    fail $name "no $key in the sign-off report"
    return
  }
  set signed [expr {[dict get $figures $key] * 1000.0}]
  set path_delay [expr {$side eq "hold" ? "min" : "max"}]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set gap [expr {abs($slack - $signed)}]

  # every endpoint that sign-off times in this mode and corner, as its timing
  # run lists them, must have a path here too: a worst figure alone cannot show
  # registers that this session leaves out
  set facts [file join [file dirname $::env(SIGNOFF_REPORT)] timing $mode [expr {$corner eq "fast" ? "FF" : "SS"}] sta.tsv]
  if {![file exists $facts]} {
    fail $name "no sign-off timing list $facts beside the sign-off report"
    return
  }
  set endpoints {}
  foreach line [split [read_text $facts] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $path_delay} continue
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]] || [lindex $fields 5] eq ""} {
      fail $name "unread line in the sign-off timing list: $line"
      return
    }
    dict set endpoints [lindex $fields 5] 1
  }
  if {[dict size $endpoints] == 0} {
    fail $name "no $side endpoint in the sign-off timing list of $mode at [file tail [file dirname $facts]]"
    return
  }
  set untimed {}
  foreach endpoint [dict keys $endpoints] {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports -quiet $endpoint]
    }
    if {$object eq "" || [get_property $object slack_$path_delay] eq "INF"} {
      lappend untimed $endpoint
    }
  }
  # register data pins without a path, counted for the run records
  set data_pins [all_registers -edge_triggered -data_pins]
  set open_pins 0
  foreach pin $data_pins {
    if {[get_property $pin slack_$path_delay] eq "INF"} {
      incr open_pins
    }
  }

  set text "worst $side [ps $slack] ps, sign-off [ps $signed] ps, off by [ps $gap] ps, every port constrained"
  set coverage "$open_pins of [llength $data_pins] register data pins without a $side path"
  set misses {}
  if {$untimed ne {}} {
    lappend misses "[llength $untimed] of the [dict size $endpoints] $side endpoints that sign-off times have no $side path,\
                    such as [lindex [lsort $untimed] 0]"
  }
  if {$gap > 0.02 * abs($signed)} {
    lappend misses "$text, over 2%"
  }
  if {$misses eq {}} {
    pass $name "$text, all [dict size $endpoints] $side endpoints that sign-off times timed, $coverage"
  } else {
    fail $name "[join $misses {; }]; $coverage"
  }
}

if {[catch {
  if {$item ne "netlist"} {
    source $flow_dir/settings.tcl
  }
  switch $item {
    lef {
      check_lef
      check_corridor
    }
    block { check_block }
    liberty { check_liberty }
    harness { check_harness }
    netlist { check_netlist }
    default { error "no check named $item" }
  }
} message]} {
  fail $item "stopped: $message"
}
exit [expr {$misses > 0}]
