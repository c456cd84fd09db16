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

# the used spares in the first highlight colour, the others in the second
set used {}
set nets {}
set file [open $::env(USED_LIST)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind cluster pin start_net net role
  if {$kind ne "-"} {
    dict set used $name $cluster
  }
  if {$role ne "clock" && $role ne "scan_enable"} {
    dict set nets $net 1
  }
}
close $file

# the changed nets, the clock leaf and the scan enable aside, in the third colour
foreach net [dict keys $nets] {
  gui::highlight_net $net 2
}

set file [open $::env(SPARE_LIST)]
gets $file
while {[gets $file line] >= 0} {
  set name [lindex [split $line \t] 0]
  gui::highlight_inst $name [expr {[dict exists $used $name] ? 0 : 1}]
}
close $file

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 $::env(IMAGE_FILE)

# the clusters that gave spares, with the cells and the changed nets around them
set clusters [lsort -unique [dict values $used]]
set file [open $::env(SPARE_CLUSTERS)]
gets $file
set zoom {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name grid_x grid_y x y box_x0 box_y0 box_x1 box_y1
  if {[lsearch -exact $clusters $name] < 0} continue
  if {$zoom eq {}} {
    set zoom [list $box_x0 $box_y0 $box_x1 $box_y1]
  } else {
    lassign $zoom x0 y0 x1 y1
    set zoom [list [expr {min($x0, $box_x0)}] [expr {min($y0, $box_y0)}] [expr {max($x1, $box_x1)}] [expr {max($y1, $box_y1)}]]
  }
}
close $file
lassign $zoom x0 y0 x1 y1
set zoom [list [expr {$x0 - 2}] [expr {max(0.0, $y0 - 2)}] [expr {$x1 + 2}] [expr {$y1 + 2}]]
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $zoom -width 900 $::env(ZOOM_FILE)
puts [format "image: %d used spares in %d clusters, zoom %.1f %.1f %.1f %.1f um" [dict size $used] [llength $clusters] {*}$zoom]
exit
