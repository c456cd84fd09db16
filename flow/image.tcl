source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

# without -area an offscreen view has no size yet and writes nothing
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# slice registers in the highlight colour
if {[info exists ::env(SLICE_SITES)]} {
  set sites [open $::env(SLICE_SITES)]
  gets $sites
  while {[gets $sites line] >= 0} {
    gui::highlight_inst [lindex [split $line \t] 2] 0
  }
  close $sites
}
save_image -area $area -width 900 $::env(IMAGE_FILE)
exit
