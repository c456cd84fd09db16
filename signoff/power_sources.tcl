set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# the chip's horizontal M8 straps repeat every 20 um for each rail, VDD 5 um and VSS 15 um
# above the block's south edge, and reach the block at every crossing with its M7 straps.
set chip_pitch 20.0
set chip_offset {VDD 5.0 VSS 15.0}

set file [open $::env(SOURCES_FILE) w]
puts $file "# written by signoff/power_sources.tcl from the layout"
puts $file "\[power.sources\]"
foreach {rail offset} $chip_offset {
  set points {}
  set net [$block findNet $rail]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set low [expr {double([$wire yMin]) / $dbu}]
      set high [expr {double([$wire yMax]) / $dbu}]
      for {set y $offset} {$y < $die_height} {set y [expr {$y + $chip_pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [list $x $y]
        }
      }
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  puts $file "$rail = \[[join [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}] {, }]\]"
  puts "power sources: [llength $points] on $rail"
}
close $file
