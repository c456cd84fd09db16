set misses 0
proc verdict {item ok text} {
  global misses
  puts "[expr {$ok ? "pass" : "FAIL"}] $item: $text"
  if {!$ok} {
    incr misses
  }
}

# floorplan targets
set target(aspect) 1.5
set target(utilization) 0.50
set target(utilization_tolerance) 0.01
set target(keepout_size) 14.0
set target(keepout_centre) {0.65 0.55}
set target(keepout_layers) {M1 M2 M3 M4 M5}
set target(over_keepout) {M6 M7}
set target(corridor) {M6 east 16 1}
set target(top_layer) M7
set target(macro_count) 6
set target(macro_clearance) 1.0
set target(chains) 16
set target(first_stages) {u_core_rst_sync[./]stage1_q u_axi_rst_sync[./]stage1_q}
set target(sides) {
  north {disp_*}
  east  {add_iss_* mul_iss_* add_res_* mul_res_* pipe_hold}
  west  {ld_*}
  south {s_axi_* scan_* clk rst_n axi_rst_n axi_clk_en}
}

# the flow's settings, read in an interpreter of their own
set settings_interp [interp create]
foreach name {PLATFORM_DIR BUILD_DIR MACRO_LIB} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
$settings_interp eval [list source $::env(FLOW_SETTINGS)]
foreach name {platform_dir tech_lef cell_lefs macro_lef macro_cell die_size
              keepout_size keepout_centre keepout_layers macro_orient macro_clearance macro_channel
              signal_layers scan_chain_count synchronizer_first_stages
              corridor_layer corridor_edge corridor_tracks corridor_spacing_tracks} {
  set setting($name) [$settings_interp eval [list set $name]]
}
# an outline drawn in the floorplan has its aspect, utilization and largest area as settings
foreach name {die_aspect start_utilization die_area_limit} {
  if {[$settings_interp eval [list info exists $name]]} {
    set setting($name) [$settings_interp eval [list set $name]]
  }
}
interp delete $settings_interp

# floorplan, before scan and placement, in a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach lef [list $setting(tech_lef) {*}$setting(cell_lefs) $setting(macro_lef)] {
  odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict outline [expr {abs($die_height / $die_width - $target(aspect)) < 0.01}] \
  [format "die %.3f x %.3f um, height over width %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
if {$setting(die_size) ne {}} {
  lassign $setting(die_size) setting_width setting_height
  verdict die [expr {[$die dx] == round($setting_width * $dbu) && [$die dy] == round($setting_height * $dbu)}] \
    [format "die %.3f x %.3f um, setting %.3f x %.3f um" $die_width $die_height $setting_width $setting_height]
} else {
  set die_area [expr {$die_width * $die_height}]
  verdict die [expr {$die_area <= $setting(die_area_limit) && abs($die_height / $die_width - $setting(die_aspect)) < 0.01}] \
    [format "die %.3f x %.3f um, %.1f um2 of %.1f um2 allowed, drawn for height over width %.3f" \
       $die_width $die_height $die_area $setting(die_area_limit) $setting(die_aspect)]
}

set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_tolerance)}] \
  [format "%.1f%% of %.1f um2 of core, taps left out" [expr {100 * $utilization}] $core_area]

# the rest is held on the placed layout
read_lef $setting(tech_lef)
foreach lef $setting(cell_lefs) {
  read_lef $lef
}
read_lef $setting(macro_lef)
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set placed_die_width [microns [$die dx]]
verdict outline_placed [expr {[$die dx] == [[$floorplan getDieArea] dx] && [$die dy] == [[$floorplan getDieArea] dy]}] \
  [format "die %.3f x %.3f um" $placed_die_width [microns [$die dy]]]

# keep-out: a hard cell blockage and M1 to M5 obstructions of the given box, nothing on them
set centre_x [expr {[lindex $target(keepout_centre) 0] * $die_width}]
set centre_y [expr {[lindex $target(keepout_centre) 1] * $die_height}]
set half [expr {$target(keepout_size) / 2}]
set keepout [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                              [expr {$centre_x + $half}] [expr {$centre_y + $half}]] {expr {round($value * $dbu)}}]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
proc is_keepout {box} {
  global keepout dbu
  foreach have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] want $keepout {
    if {abs($have - $want) > 0.01 * $dbu} {
      return 0
    }
  }
  return 1
}
proc over_keepout {box} {
  global keepout_x1 keepout_y1 keepout_x2 keepout_y2
  return [expr {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1 &&
                [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1}]
}

set found 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [is_keepout [$blockage getBBox]]} {
    set found 1
  }
}
verdict keepout_cells $found [format "hard placement blockage %.3f %.3f %.3f %.3f" \
                                {*}[lmap value $keepout {microns $value}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [is_keepout $box]} {
      set found 1
    }
  }
  if {$name in $target(keepout_layers)} {
    verdict keepout_$name $found "routing blockage over the keep-out"
  } elseif {$name in $target(over_keepout)} {
    verdict keepout_$name [expr {!$found}] "free to pass over the keep-out"
  }
}

set inside {}
foreach inst [$block getInsts] {
  if {[over_keepout [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[over_keepout [$row getBBox]]} {
    lappend inside "row [$row getName]"
  }
}
verdict keepout_empty [expr {$inside eq {}}] "[llength $inside] cells or rows in the keep-out [lrange $inside 0 3]"

# supply shapes may cross it on M6 and above only; a cut belongs to its lower metal
set low_levels {}
foreach name $target(keepout_layers) {
  lappend low_levels [[$tech findLayer $name] getRoutingLevel]
}
set low_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![over_keepout $box]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] in $low_levels} {
        incr low_shapes
      }
    }
  }
}
verdict keepout_grid [expr {$low_shapes == 0}] "$low_shapes supply shapes on M1 to M5 in the keep-out"

# monitor corridor: one routing blockage from the keep-out to the east edge, with no supply shape in it
lassign $target(corridor) corridor_layer corridor_edge corridor_tracks corridor_spacing
set layer [$tech findLayer $corridor_layer]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corridors] != 1} {
  verdict corridor 0 "[llength $corridors] routing blockages on $corridor_layer, expected the corridor alone"
} else {
  lassign [lindex $corridors 0] x1 y1 x2 y2
  set tracks 0
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track > $y1 && $track < $y2} {
      incr tracks
    }
  }
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          incr straps
        }
      }
    }
  }
  set wanted [expr {$corridor_tracks + 2 * $corridor_spacing}]
  verdict corridor [expr {abs($x1 - $keepout_x1) <= 1 && $x2 == [$die xMax] && $y1 >= $keepout_y1 && $y2 <= $keepout_y2
                          && $tracks == $wanted && $straps == 0}] \
    [format "%s %.3f %.3f %.3f %.3f, %d tracks of %d, %d supply shapes in it" \
       $corridor_layer [microns $x1] [microns $y1] [microns $x2] [microns $y2] $tracks $wanted $straps]
}

# payload macros: two stacks west of the keep-out, pin edges east, on M4 tracks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $setting(macro_cell)} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == $target(macro_count)}] "[llength $macros] $setting(macro_cell)"
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set channel [expr {round($setting(macro_channel) * $dbu)}]
set limit [expr {$keepout_x1 - round($target(macro_clearance) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict macro_fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  set west 0
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    incr pins
    if {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]} {
      incr west
    }
    if {([$pin yMin] + [$pin yMax]) / 2 ni $m4_tracks} {
      incr off_track
    }
  }
  verdict macro_orient/$name [expr {$west == 0}] "[$inst getOrient], $west of $pins signal pins on the west half"
  verdict macro_track/$name [expr {$off_track == 0}] "$off_track of $pins signal pins off the M4 tracks"
  verdict macro_west/$name [expr {[$box xMax] + $channel <= $limit}] \
    [format "pin channel ends at x %.3f, keep-out at %.3f" [microns [expr {[$box xMax] + $channel}]] [microns $keepout_x1]]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      verdict macro_apart/$name 0 "overlaps [$other getName]"
    }
  }
}
foreach copy {0 1} {
  set columns {}
  set count 0
  foreach inst $macros {
    if {[regexp "u_ram_c${copy}_p\[012\]" [$inst getName]]} {
      lappend columns [[$inst getBBox] xMin]
      incr count
    }
  }
  verdict stack_$copy [expr {$count == 3 && [llength [lsort -unique $columns]] == 1}] \
    "$count macros of copy $copy in [llength [lsort -unique $columns]] columns"
}

# pin sides, clk in the middle of the south edge
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want {}
  foreach {side patterns} $target(sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box yMax] >= [$die yMax]} {lappend sides north}
  if {[$box yMin] <= [$die yMin]} {lappend sides south}
  if {[$box xMax] >= [$die xMax]} {lappend sides east}
  if {[$box xMin] <= [$die xMin]} {lappend sides west}
  if {$want eq {} || $sides ne [list $want]} {
    lappend misplaced "$name on {$sides}"
  }
  incr pin_count
}
verdict pin_sides [expr {$misplaced eq {}}] "[llength $misplaced] of $pin_count pins off their edge [lrange $misplaced 0 3]"
set clock [[$block findBTerm clk] getBBox]
set clock_x [microns [expr {([$clock xMin] + [$clock xMax]) / 2}]]
verdict clock_pin [expr {abs($clock_x - $die_width / 2) < 0.5}] [format "clk at x %.3f of %.3f" $clock_x $die_width]

# layers: signal pins and the grid no higher than M7, the grid's pins on M7
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level || ([$bterm getSigType] in {POWER GROUND} && $level != $top_level)} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {$high eq {}}] "[llength [lsort -unique $high]] shapes off their layers [lrange [lsort -unique $high] 0 3]"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {$unconnected eq {}}] "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 3]"

# the flow's settings against the targets
if {$setting(die_size) ne {}} {
  verdict settings_outline [expr {abs($setting_height / $setting_width - $target(aspect)) < 0.01}] \
    [format "die_size %.3f x %.3f um, height over width %.3f" $setting_width $setting_height [expr {$setting_height / $setting_width}]]
} else {
  verdict settings_outline [expr {$setting(die_aspect) == $target(aspect) && $setting(start_utilization) == $target(utilization)}] \
    [format "die drawn for height over width %.3f at %.0f%% starting utilization" \
       $setting(die_aspect) [expr {100 * $setting(start_utilization)}]]
}
verdict settings_keepout [expr {$setting(keepout_size) == $target(keepout_size) && $setting(keepout_centre) eq $target(keepout_centre)
                                && $setting(keepout_layers) eq $target(keepout_layers)}] \
  "$setting(keepout_size) um at $setting(keepout_centre), blocked on $setting(keepout_layers)"
verdict settings_corridor [expr {[list $setting(corridor_layer) $setting(corridor_edge) $setting(corridor_tracks) \
                                         $setting(corridor_spacing_tracks)] eq $target(corridor)}] \
  "$setting(corridor_tracks) $setting(corridor_layer) tracks from the $setting(corridor_edge) edge,\
   $setting(corridor_spacing_tracks) free each side"
verdict settings_macros [expr {$setting(macro_orient) eq "MY" && $setting(macro_clearance) >= $target(macro_clearance)}] \
  "orientation $setting(macro_orient), $setting(macro_clearance) um from the keep-out"
lassign [split $setting(signal_layers) -] low_layer high_layer
verdict settings_layers [expr {[[$tech findLayer $low_layer] getRoutingLevel] >= 1 && $high_layer eq $target(top_layer)}] \
  "signals on $setting(signal_layers)"
verdict settings_scan [expr {$setting(scan_chain_count) == $target(chains)
                             && $setting(synchronizer_first_stages) eq $target(first_stages)}] \
  "$setting(scan_chain_count) chains"

# scan chains, traced from scan_in through flops and buffers to scan_out
proc next_in_chain {net chain} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && $nets ne {}} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set chained {}
set lengths {}
set ends {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set reached 0
  set fault ""
  while {!$reached && $fault eq ""} {
    set next [next_in_chain $net $chain]
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs after [expr {$members eq {} ? "scan_in" : [lindex $members end]}]"
    } elseif {[string match *BTerm* $next]} {
      set reached 1
    } elseif {[info exists visited($next)]} {
      set fault "a loop at [$next getName]"
    } else {
      set visited($next) 1
      lappend members [$next getName]
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "[$next getName] drives nothing"
      }
    }
  }
  verdict chain_$chain $reached "[llength $members] flops from scan_in\[$chain\] [expr {$reached ? "to scan_out\[$chain\]" : "then $fault"}]"
  lappend chained {*}$members
  lappend lengths [llength $members]
  set chain_members($chain) $members
  set last [lindex $members end]
  foreach pattern $target(first_stages) {
    if {[regexp "(^|\[./\])${pattern}(_reg)?(\\\$|\$)" $last]} {
      lappend ends $last
    }
  }
}
verdict chain_lengths [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
verdict chain_ends [expr {$ends eq {}}] "[llength $ends] chains end on a synchronizer's first stage $ends"

# listed spare flops whose inputs all hang on their own cluster's tie cell
# are left out of the counts below; any other flop of a spare's name is not
set left_out {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set file [open $::env(SPARE_LIST)]
  gets $file
  set spare_flops {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name kind cell cluster
    if {$kind eq "tielo"} {
      set tie_cell($cluster) $name
    } elseif {[string match SDFH* $cell]} {
      lappend spare_flops [list $name $cluster]
    }
  }
  close $file
  foreach spare $spare_flops {
    lassign $spare name cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists tie_cell($cluster)]} continue
    set tied 1
    foreach pin {D SI SE CLK} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie_cell($cluster) || [$net getBTerms] ne {}} {
        set tied 0
      }
    }
    if {$tied} {
      dict set left_out $name 1
    }
  }
  puts "scan check: [dict size $left_out] of [llength $spare_flops] listed spare flops tied off and left out"
}

set flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $left_out [$inst getName]]} continue
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend unscanned [$inst getName]
  }
}
verdict chain_cover [expr {[llength [lsort -unique $chained]] == $flops && [llength $chained] == $flops && $unscanned eq {}}] \
  "[llength [lsort -unique $chained]] of $flops scan flops on a chain, [llength $unscanned] flops without scan"

# every scan enable and clock-gate test enable hangs on a buffer tree from scan_en
set off_tree 0
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  if {[dict exists $left_out [$inst getName]]} continue
  incr enables
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && [$net getBTerms] eq {}} {incr depth} {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net "NULL"
      break
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2 || "scan_en" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    incr off_tree
  }
}
verdict scan_enable [expr {$off_tree == 0}] "$off_tree of $enables scan enables not driven from scan_en through buffers"

# the chain list that the shift simulation reads must be the traced chains
if {[info exists ::env(CHAIN_FILE)]} {
  set file [open $::env(CHAIN_FILE)]
  set listed {}
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
      set listed_members($chain) {}
      continue
    }
    lappend listed_members($chain) $line
  }
  close $file
  set differ {}
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set traced [lmap name $chain_members($chain) {string map {\\[ [ \\] ]} $name}]
    if {![info exists listed_members($chain)] || $listed_members($chain) ne $traced} {
      lappend differ $chain
    }
  }
  verdict chain_list [expr {$differ eq {}}] "[llength $differ] chains of [file tail $::env(CHAIN_FILE)] differ from the layout $differ"
}

puts "floorplan check: $misses missed"
exit [expr {$misses > 0}]
