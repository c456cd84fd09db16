set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
source $flow_dir/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the outline was frozen with the RTL, so the die is a setting and the starting
# utilization is reported against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# without a frozen die, the core is sized for the starting utilization in whole
# sites and rows, and the die of the wanted aspect is drawn around it
if {$die_size eq {}} {
  set margin [expr {2 * $core_margin}]
  set core_goal [expr {($cell_area + $macro_area) / $start_utilization}]
  set linear [expr {$margin * (1 + $die_aspect)}]
  set width [expr {($linear + sqrt($linear * $linear - 4 * $die_aspect * ($margin * $margin - $core_goal))) / (2 * $die_aspect)}]
  set sites [expr {round(($width - $margin) / $site_width)}]
  set rows [expr {round(($die_aspect * $width - $margin) / $row_height)}]
  set die_size [list [format %.3f [expr {$sites * $site_width + $margin}]] [format %.3f [expr {$rows * $row_height + $margin}]]]
  if {[tcl::mathop::* {*}$die_size] > $die_area_limit} {
    error [format "floorplan: the die of %.1f um2 is larger than the %.1f um2 allowed" [tcl::mathop::* {*}$die_size] $die_area_limit]
  }
}
lassign $die_size die_width die_height
set sites [expr {round(($die_width - 2 * $core_margin) / $site_width)}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), %.1f um2" \
        $core_width $core_height $rows $sites $core_area]
puts [format "floorplan: die %.3f x %.3f um, height over width %.3f" \
        $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "floorplan: starting utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# monitor keep-out
set keepout_x [expr {[lindex $keepout_centre 0] * $die_width}]
set keepout_y [expr {[lindex $keepout_centre 1] * $die_height}]
set keepout_box [list \
  [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set blockage [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout_box]

# rows stop at the keep-out, so that no rail, tap or filler lands in it. A row whose
# rail reaches into the keep-out stops too, because its rail is cut there.
set rail_half_width [expr {round(0.009 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_half_width <= $keepout_y1 || [$box yMin] - $rail_half_width >= $keepout_y2} continue
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set west_sites [expr {($keepout_x1 - $row_x) / $spacing}]
  set east_start [expr {($keepout_x2 - $row_x + $spacing - 1) / $spacing}]
  set row_sites [$row getSiteCount]
  set row_name [$row getName]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${row_name}_west $row_site $row_x $row_y $row_orient HORIZONTAL $west_sites $spacing
  }
  if {$east_start < $row_sites} {
    odb::dbRow_create $block ${row_name}_east $row_site [expr {$row_x + $east_start * $spacing}] $row_y \
      $row_orient HORIZONTAL [expr {$row_sites - $east_start}] $spacing
  }
}

# payload stacks west of the keep-out, copy 1 nearer to it
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_cell} {
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    if {![regexp {u_ram_c([01])_p([012])} [$inst getName] -> copy part]} {
      error "floorplan: macro [$inst getName] is not a payload copy and part"
    }
    set payload($copy,$part) $inst
  }
}
if {[array size payload] != 6} {
  error "floorplan: found [array size payload] payload macros, expected 6"
}
# macro pins land on M4 tracks, so the stack steps by whole M4 pitches. The
# macros' M4 obstructions end face to face, and the end-of-line rule wants
# macro_stack_gap between them.
set pin_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set macro_step [expr {ceil(($macro_height + max($macro_stack_gap, $macro_pass_gap)) / $pin_pitch - 1e-6) * $pin_pitch}]
set stack_height [expr {2 * $macro_step + $macro_height}]
set stack_bottom [expr {$core_margin + round(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set stack_east [expr {[lindex $keepout_box 0] - $macro_clearance - $macro_channel}]
foreach copy {1 0} {
  set x [expr {$stack_east - $macro_width}]
  foreach part {0 1 2} {
    set y [expr {$stack_bottom + $part * $macro_step}]
    place_macro -macro_name [$payload($copy,$part) getName] -location [list $x $y] -orientation $macro_orient
    $payload($copy,$part) setPlacementStatus FIRM
  }
  set stack_east [expr {$x - $macro_channel}]
}

# the channel between the stacks carries copy 0's pins across copy 1 on M6, which
# leaves no room there for other nets; a soft blockage keeps logic out of the
# channel, and repair may still put buffers into it
if {$macro_channel_blockage} {
  set channel_x1 [expr {round(($stack_east + $macro_channel + $macro_width) * $dbu)}]
  set channel_x2 [expr {round(($stack_east + 2 * $macro_channel + $macro_width) * $dbu)}]
  set channel_y1 [expr {round($stack_bottom * $dbu)}]
  set channel_y2 [expr {round(($stack_bottom + $stack_height) * $dbu)}]
  [odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2] setSoft
  puts [format "floorplan: soft blockage over the channel between the stacks, %.3f %.3f %.3f %.3f" \
          {*}[lmap value [list $channel_x1 $channel_y1 $channel_x2 $channel_y2] {expr {double($value) / $dbu}}]]

  # gaps between the macros of a stack let horizontal routes pass on M2 and M4
  set west [expr {round(($stack_east + $macro_channel) * $dbu)}]
  set east [expr {round(($stack_east + 2 * $macro_channel + 2 * $macro_width) * $dbu)}]
  foreach part {0 1} {
    set gap_y1 [expr {round(($stack_bottom + $part * $macro_step + $macro_height) * $dbu)}]
    set gap_y2 [expr {round(($stack_bottom + ($part + 1) * $macro_step) * $dbu)}]
    if {$gap_y2 - $gap_y1 < $row_height * $dbu} continue
    [odb::dbBlockage_create $block $west $gap_y1 $east $gap_y2] setSoft
    puts [format "floorplan: soft blockage over the gap above part %d, %.3f %.3f %.3f %.3f" $part \
            {*}[lmap value [list $west $gap_y1 $east $gap_y2] {expr {double($value) / $dbu}}]]
  }
}

# rows, taps and power
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# monitor corridor
# the corridor takes the run of tracks between straps nearest the keep-out's
# centre. Its edges stay two pitches off the straps, which are wide wires.
set corridor [[$db getTech] findLayer $corridor_layer]
set corridor_pitch [$corridor getPitch]
set corridor_half_width [expr {[$corridor getWidth] / 2}]
set strap_spans {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $corridor} continue
      if {[$box yMax] > $keepout_y1 && [$box yMin] < $keepout_y2} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set tracks {}
foreach track [[$block findTrackGrid $corridor] getGridY] {
  if {$track - $corridor_half_width >= $keepout_y1 && $track + $corridor_half_width <= $keepout_y2} {
    lappend tracks $track
  }
}
set span [expr {$corridor_tracks + 2 * $corridor_spacing_tracks}]
set centre [expr {($keepout_y1 + $keepout_y2) / 2}]
set corridor_box {}
for {set first 0} {$first + $span <= [llength $tracks]} {incr first} {
  set y1 [expr {[lindex $tracks $first] - $corridor_half_width}]
  set y2 [expr {[lindex $tracks [expr {$first + $span - 1}]] + $corridor_half_width}]
  set clear 1
  foreach strap $strap_spans {
    if {$y1 < [lindex $strap 1] + 2 * $corridor_pitch && $y2 > [lindex $strap 0] - 2 * $corridor_pitch} {
      set clear 0
    }
  }
  if {!$clear} continue
  if {$corridor_box eq {} || abs(($y1 + $y2) / 2 - $centre) < abs(([lindex $corridor_box 1] + [lindex $corridor_box 3]) / 2 - $centre)} {
    set corridor_box [list $keepout_x1 $y1 [[$block getDieArea] xMax] $y2]
  }
}
if {$corridor_edge ne "east" || $corridor_box eq {}} {
  error "floorplan: no room for $corridor_tracks $corridor_layer tracks from the $corridor_edge edge between the straps"
}
odb::dbObstruction_create $block $corridor {*}$corridor_box
puts [format "floorplan: monitor corridor on %s, %.3f %.3f %.3f %.3f, %d tracks and %d free each side" \
        $corridor_layer {*}[lmap value $corridor_box {expr {double($value) / $dbu}}] $corridor_tracks $corridor_spacing_tracks]

source $flow_dir/pins.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
