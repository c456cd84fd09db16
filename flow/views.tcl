set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/handoff"}]
file mkdir $views_dir

# the views may name the cell apart from the RTL's top module
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : $design}]

# the kit's Liberty of each corner, relative to the platform, as the views were timed
if {$view eq "libraries"} {
  set channel [open $views_dir/${cell}_libraries.txt w]
  foreach corner {slow fast} files [list $liberty_files $fast_liberty_files] {
    foreach file $files {
      puts $channel "$corner [string range $file [string length $platform_dir/] end]"
    }
  }
  close $channel
  puts "views: [llength $liberty_files] Liberty files a corner listed"
  exit
}

# routed netlist with its module named after the cell
if {$view eq "netlist"} {
  set channel [open $build_dir/final.v]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  set modules [lmap {- name} [regexp -all -inline -line {^module (\S+)} $text] {set name}]
  if {$modules ne [list $design]} {
    error "views: final.v holds the modules [join $modules {, }], expected $design alone"
  }
  regsub -line "^module $design " $text "module $cell " text
  set channel [open $views_dir/$cell.v w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
  puts "views: netlist written with module $cell"
  exit
}

# the parasitics are extracted as sign-off extracts them, from the final DEF
# with the platform's via resistances. The layout's own extraction put the
# worst setup 11 ps below sign-off's, so the views are timed on this one.
if {$view eq "parasitics"} {
  read_lef $tech_lef
  foreach lef [concat [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef]] [list $macro_lef]] {
    read_lef $lef
  }
  read_def $build_dir/final.def
  set tech [ord::get_db_tech]
  foreach line [split [read [set channel [open $platform_dir/setRC.tcl]]] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  set spef $views_dir/$cell.spef
  write_spef $spef

  # the extractor names the design after the DEF, so a renamed cell gets a
  # new header line and the rest is copied as it stands
  if {$cell ne $design} {
    file rename -force $spef $spef.design
    set in [open $spef.design]
    set out [open $spef w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    while {[gets $in line] >= 0 && [string index $line 0] eq "*" && $line ne "*DESIGN \"$design\""} {
      puts $out $line
    }
    if {$line ne "*DESIGN \"$design\""} {
      error "views: no *DESIGN \"$design\" in the header of [file tail $spef]"
    }
    puts $out "*DESIGN \"$cell\""
    fcopy $in $out
    close $in
    close $out
    file delete $spef.design
  }
  puts "views: parasitics written"
  exit
}

# one corner a session, so that no view takes another corner's delays
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner eq "fast"} {
  set liberty_files $fast_liberty_files
}
source $flow_dir/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1

if {$view eq "sdc"} {
  source $flow_dir/handoff_sdc.tcl
  exit
}

if {$view in {liberty arrival}} {
  read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $views_dir/$cell.spef
}

if {$view eq "liberty"} {
  # the library carries the grade's or the derivative's name
  set library [expr {[info exists ::env(VIEW_LIBRARY)] ? $::env(VIEW_LIBRARY) : "fprs"}]
  write_timing_model -library_name ${library}_${mode}_$corner -cell_name $cell $views_dir/${cell}_${mode}_$corner.lib
  puts "views: $mode $corner written"
  exit
}

# clock arrival of every rising-edge register, midway between early and late;
# clock gates and the payload macros are no sinks of the tree
if {$view eq "arrival"} {
  set channel [open $::env(ARRIVAL_FILE) w]
  set count 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_property $pin instance] ref_name]
      if {[string match ICG* $cell] || $cell eq $macro_cell} continue
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp [format {\(%s \^\) r (\S+):(\S+)} $name] $text -> early late] && [string is double -strict $early]} {
        puts $channel [join [list $name [get_full_name $pin] [expr {($early + $late) / 2.0}]] \t]
        incr count
      }
    }
  }
  close $channel
  puts "views: $count register clock arrivals in $mode at $corner"
  exit
}

if {$view ne "abstract"} {
  error "views: no view named $view"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the keep-out as the floorplan left it. Soft blockages only keep logic out of
# channels and are no part of the abstract.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages $blockage }
}
if {[llength $blockages] != 1} {
  error "views: [llength $blockages] placement blockages, expected the keep-out alone"
}
set hole [[lindex $blockages 0] getBBox]
set hole_box [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]]
lassign $hole_box hole_x1 hole_y1 hole_x2 hole_y2
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $hole_box} {
    lappend open_layers [[$box getTechLayer] getName]
  }
}
if {$open_layers eq {}} {
  error "views: the keep-out has no layer obstructions"
}
# the blockage keeps cells out, so the implant layers are opened with the metals.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend open_layers [$layer getName]
  }
}

# monitor corridor, the one obstruction on its layer
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $corridor_layer} {
    lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corridors] != 1} {
  error "views: [llength $corridors] obstructions on $corridor_layer, expected the monitor corridor alone"
}
set corridor_box [lindex $corridors 0]

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  expr {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1}
}

proc over_hole {x1 y1 x2 y2} {
  upvar #0 hole_x1 hx1 hole_y1 hy1 hole_x2 hx2 hole_y2 hy2
  expr {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1}
}

proc via_layers {shape} {
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# block wires over the keep-out, by layer, and any in the corridor
set in_corridor {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $bounds $corridor_box]} {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          if {$corridor_layer in $layers} {
            lappend in_corridor [$net getName]
          }
        }
        if {[$box isVia] || ![over_hole [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set layer [[$box getTechLayer] getName]
        lappend straps($layer) [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {![overlaps $box $hole_box] && ![overlaps $box $corridor_box]} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[overlaps $box $corridor_box]} {
      set layers [expr {[$shape isVia] ? [via_layers $shape] : [list [[$shape getTechLayer] getName]]}]
      if {$corridor_layer in $layers} {
        lappend in_corridor [$net getName]
      }
    }
    if {[$shape isVia]} continue
    set x1 [expr {max([$shape xMin], $hole_x1)}]
    set x2 [expr {min([$shape xMax], $hole_x2)}]
    set y1 [expr {max([$shape yMin], $hole_y1)}]
    set y2 [expr {min([$shape yMax], $hole_y2)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    set layer [[$shape getTechLayer] getName]
    lappend wires($layer) [list [$net getName] $x1 $y1 $x2 $y2]
  }
}
foreach layer $open_layers {
  if {[info exists wires($layer)] || [info exists straps($layer)]} {
    error "views: the block has shapes on $layer over the keep-out"
  }
}
if {$in_corridor ne {}} {
  error "views: [llength $in_corridor] block shapes in the monitor corridor, of [lindex $in_corridor 0]"
}

# strap segments over the keep-out on the corridor's layer, offered to the monitor as supply pins
set supply_shapes {}
foreach item [expr {[info exists straps($corridor_layer)] ? $straps($corridor_layer) : {}}] {
  lassign $item net x1 y1 x2 y2
  dict lappend supply_shapes $net [list [expr {max($x1, $hole_x1)}] [expr {max($y1, $hole_y1)}] \
                                         [expr {min($x2, $hole_x2)}] [expr {min($y2, $hole_y2)}]]
}
if {![dict exists $supply_shapes VDD] || ![dict exists $supply_shapes VSS]} {
  error "views: no VDD and VSS straps on $corridor_layer over the keep-out"
}

proc covered {track spans} {
  foreach span $spans {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# what the chip can use over the keep-out
set report [open $views_dir/${cell}_keepout.rpt w]
puts $report [format "keep-out %.3f %.3f %.3f %.3f um, open in the LEF on %s" \
                {*}[lmap value $hole_box {expr {double($value) / $dbu}}] [join $open_layers " "]]
puts $report [format "%-6s %6s %6s %11s %7s %11s %6s %11s %5s" \
                layer tracks signal signal_um nets wired_tracks straps strap_tracks free]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  if {$grid ne "NULL"} {
    foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
      if {$track > [expr {$horizontal ? $hole_y1 : $hole_x1}] && $track < [expr {$horizontal ? $hole_y2 : $hole_x2}]} {
        lappend tracks $track
      }
    }
  }
  set length 0
  set nets {}
  set spans {}
  foreach item [expr {[info exists wires($name)] ? $wires($name) : {}}] {
    lassign $item net x1 y1 x2 y2
    set length [expr {$length + max($x2 - $x1, $y2 - $y1)}]
    lappend nets $net
    lappend spans [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
  }
  set strap_spans {}
  foreach item [expr {[info exists straps($name)] ? $straps($name) : {}}] {
    lassign $item net x1 y1 x2 y2
    lappend strap_spans [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
  }
  set wired 0
  set strapped 0
  foreach track $tracks {
    if {[covered $track $strap_spans]} {
      incr strapped
    } elseif {[covered $track $spans]} {
      incr wired
    }
  }
  puts $report [format "%-6s %6d %6d %11.1f %7d %11d %6d %11d %5d" $name [llength $tracks] \
                  [llength $spans] [expr {double($length) / $dbu}] [llength [lsort -unique $nets]] \
                  $wired [llength $strap_spans] $strapped [expr {[llength $tracks] - $wired - $strapped}]]
}
foreach layer [lsort [array names straps]] {
  foreach item $straps($layer) {
    lassign $item net x1 y1 x2 y2
    puts $report [format "strap %s %s %.3f %.3f %.3f %.3f" $layer $net \
                    {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]]
  }
}
set layer [$tech findLayer $corridor_layer]
set corridor_tracks {}
foreach track [[$block findTrackGrid $layer] getGridY] {
  if {$track > [lindex $corridor_box 1] && $track < [lindex $corridor_box 3]} {
    lappend corridor_tracks $track
  }
}
puts $report [format "corridor %s %.3f %.3f %.3f %.3f um, %d tracks from y %.3f to %.3f, east edge, no block shapes" \
                $corridor_layer {*}[lmap value $corridor_box {expr {double($value) / $dbu}}] [llength $corridor_tracks] \
                [expr {double([lindex $corridor_tracks 0]) / $dbu}] [expr {double([lindex $corridor_tracks end]) / $dbu}]]
dict for {net boxes} $supply_shapes {
  foreach box $boxes {
    puts $report [format "supply %s %s %.3f %.3f %.3f %.3f" $net $corridor_layer \
                    {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
}
close $report

# occupied layers are blocked over the whole die. The keep-out is then cut
# out of the layers it opens, so that the chip can place its monitor there, and
# the corridor and the strap segments over the keep-out out of the corridor's
# layer, so that the chip can route to the monitor and drop onto its supply.
set bloated $views_dir/$cell.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

proc subtract {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {!($x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1)} {
    return [list $box]
  }
  set pieces {}
  if {$y1 < $cy1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$y2 > $cy2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  set band_y1 [expr {max($y1, $cy1)}]
  set band_y2 [expr {min($y2, $cy2)}]
  if {$x1 < $cx1} { lappend pieces [list $x1 $band_y1 $cx1 $band_y2] }
  if {$x2 > $cx2} { lappend pieces [list $cx2 $band_y1 $x2 $band_y2] }
  return $pieces
}

proc rect_line {box} {
  global dbu
  format "     RECT  %s ;" [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "]
}

foreach layer $open_layers {
  set cuts($layer) [list $hole_box]
}
set cuts($corridor_layer) [list $corridor_box {*}[concat {*}[dict values $supply_shapes]]]

set in [open $bloated]
set out [open $views_dir/$cell.lef w]
set in_obs 0
set layer ""
set cut 0
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  set text [join $words " "]
  if {!$in_obs} {
    if {[regexp "^(\\s*(?:MACRO|FOREIGN|END) )${design}(\\M.*)\$" $line -> head tail]} {
      set line $head$cell$tail
    }
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {[regexp {^END (\S+)$} $text -> pin] && [dict exists $supply_shapes $pin]} {
      puts $out "    PORT"
      puts $out "      LAYER $corridor_layer ;"
      foreach box [dict get $supply_shapes $pin] {
        puts $out [rect_line $box]
      }
      puts $out "    END"
      dict set supply_shapes $pin written
    }
    puts $out $line
    continue
  }
  if {$text eq "END"} {
    set in_obs 0
    puts $out $line
  } elseif {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
    puts $out $line
  } elseif {[lindex $words 0] eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";"} {
    set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {![info exists cuts($layer)]} {
      puts $out $line
      continue
    }
    set pieces [list $box]
    foreach hole $cuts($layer) {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} {
      incr cut
    }
    foreach piece $pieces {
      puts $out [rect_line $piece]
    }
  } else {
    error "views: unexpected line in the abstract's obstructions: $line"
  }
}
close $in
close $out
file delete $bloated
dict for {net state} $supply_shapes {
  if {$state ne "written"} {
    error "views: no pin $net in the abstract for its strap segments"
  }
}
puts "views: abstract written, keep-out cut from $cut obstructions on [join $open_layers " "] $corridor_layer"
