source flow/settings.tcl
set lefs [list $tech_lef {*}$cell_lefs $macro_lef]

# floorplan: the top tenth of the rows gone, so the same cells fill a smaller core
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
set core [$floorplan getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
foreach row [$floorplan getRows] {
  if {[[$row getBBox] yMin] >= $cut} {
    odb::dbRow_destroy $row
  }
}
odb::write_def $floorplan $::env(BAD_DIR)/floorplan.def

# placed layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# a payload macro turned back, pins to the west
foreach inst [$block getInsts] {
  if {[regexp {u_ram_c0_p1} [$inst getName]] && [[$inst getMaster] getName] eq $macro_cell} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# pipe_hold moved to the north edge
set bterm [$block findBTerm pipe_hold]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2 + 12}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

# the M3 blockage over the keep-out removed, and a cell put inside it
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach inst [$block getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    [$inst findITerm VDD] disconnect
    break
  }
}

# the first flop of chain 6 taken into chain 5, past the port buffer
set nets [list [[$block findBTerm {scan_in[6]}] getNet]]
set first ""
while {$first eq "" && $nets ne {}} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
$first disconnect
$first connect [[$block findBTerm {scan_in[5]}] getNet]

# the monitor corridor taken out
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $corridor_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_def $::env(BAD_DIR)/place.def
