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

# slice registers in the first highlight colour, the spares in the second
set sites [open $::env(SLICE_SITES)]
gets $sites
while {[gets $sites line] >= 0} {
  gui::highlight_inst [lindex [split $line \t] 2] 0
}
close $sites

set spares [open $::env(SPARE_LIST)]
gets $spares
set count 0
while {[gets $spares line] >= 0} {
  gui::highlight_inst [lindex [split $line \t] 0] 1
  incr count
}
close $spares

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 $::env(IMAGE_FILE)

# one cluster between the stacks, with the cells around it
set clusters [open $::env(SPARE_CLUSTERS)]
gets $clusters
while {[gets $clusters line] >= 0} {
  lassign [split $line \t] name grid_x grid_y x y box_x0 box_y0 box_x1 box_y1
  if {$name eq $::env(ZOOM_CLUSTER)} {
    set zoom [list $box_x0 $box_y0 $box_x1 $box_y1]
  }
}
close $clusters
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $zoom -width 900 $::env(ZOOM_FILE)
puts [format "image: %d spares, cluster %s within %.1f %.1f %.1f %.1f um" $count $::env(ZOOM_CLUSTER) {*}$zoom]
exit
