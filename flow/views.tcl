set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/handoff"}]
file mkdir $views_dir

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
  write_spef $views_dir/fprs.spef
  puts "views: parasitics written"
  exit
}

# one corner a session, so that no view takes another corner's delays
if {$view eq "fast"} {
  set liberty_files $fast_liberty_files
}
source $flow_dir/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

if {$view ne "abstract"} {
  read_spef $views_dir/fprs.spef
  write_timing_model -library_name fprs_$view $views_dir/fprs_$view.lib
  puts "views: $view written"
  exit
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the keep-out as the floorplan left it
set blockages [$block getBlockages]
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

proc over_hole {x1 y1 x2 y2} {
  upvar #0 hole_x1 hx1 hole_y1 hy1 hole_x2 hx2 hole_y2 hy2
  expr {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1}
}

# block wires over the keep-out, by layer
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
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
  if {![over_hole [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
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

proc covered {track spans} {
  foreach span $spans {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# what the chip can use over the keep-out
set report [open $views_dir/fprs_keepout.rpt w]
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
close $report

# occupied layers are blocked over the whole die, and the keep-out is then
# cut out of the layers it opens, so that the chip can place its monitor there.
set bloated $views_dir/fprs.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

proc cut_hole {box} {
  upvar #0 hole_box hole
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {!($x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1)} {
    return [list $box]
  }
  set pieces {}
  if {$y1 < $hy1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$y2 > $hy2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set band_y1 [expr {max($y1, $hy1)}]
  set band_y2 [expr {min($y2, $hy2)}]
  if {$x1 < $hx1} { lappend pieces [list $x1 $band_y1 $hx1 $band_y2] }
  if {$x2 > $hx2} { lappend pieces [list $hx2 $band_y1 $x2 $band_y2] }
  return $pieces
}

set in [open $bloated]
set out [open $views_dir/fprs.lef w]
set in_obs 0
set layer ""
set cut 0
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  set text [join $words " "]
  if {!$in_obs} {
    if {$text eq "OBS"} {
      set in_obs 1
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
    if {$layer ni $open_layers} {
      puts $out $line
      continue
    }
    set pieces [cut_hole $box]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} {
      incr cut
    }
    foreach piece $pieces {
      puts $out [format "     RECT  %s ;" [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}] " "]]
    }
  } else {
    error "views: unexpected line in the abstract's obstructions: $line"
  }
}
close $in
close $out
file delete $bloated
puts "views: abstract written, keep-out cut from $cut obstructions on [join $open_layers " "]"
