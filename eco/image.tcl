source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# slice registers in the first highlight colour, the ECO's cells in the second
set sites [open $::env(SLICE_SITES)]
gets $sites
while {[gets $sites line] >= 0} {
  gui::highlight_inst [lindex [split $line \t] 2] 0
}
close $sites

set changes [open $::env(ECO_CHANGES)]
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
while {[gets $changes line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "added"} continue
  set inst [$block findInst [lindex $fields 1]]
  gui::highlight_inst [$inst getName] 1
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
close $changes

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 $::env(IMAGE_FILE)

# the ECO's region
set margin [expr {4 * $dbu}]
set zoom [lmap value [list [expr {max($x_min - $margin, [$die xMin])}] [expr {max($y_min - $margin, [$die yMin])}] \
                           [expr {min($x_max + $margin, [$die xMax])}] [expr {min($y_max + $margin, [$die yMax])}]] \
  {expr {double($value) / $dbu}}]
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $zoom -width 900 $::env(ZOOM_FILE)
puts [format "image: ECO cells within %.1f %.1f %.1f %.1f um" {*}$zoom]
exit
