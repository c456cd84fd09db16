set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each bit takes two cell rows of the band, the row through the middle of its east
# pins and the one above; columns run from the east edge westward, and each group
# ends in a channel for the crossbar
set slice_tiers {
  {
    {add_res_q mul_res_q add_hist1_q mul_hist1_q add_hist2_q mul_hist2_q add_hist3_q mul_hist3_q}
  }
  {
    {add_opnd1_q add_opnd2_q mul_opnd1_q mul_opnd2_q}
    {add_pay1_q add_pay2_q mul_pay1_q mul_pay2_q}
  }
}
set slice_group_gap 1.08
set slice_pins {add_res_data mul_res_data add_iss_src1_data add_iss_src2_data mul_iss_src1_data mul_iss_src2_data}

set slice_registers [concat {*}[concat {*}$slice_tiers]]
foreach inst [$block getInsts] {
  # netlist names may keep the escape before a bit index
  if {![regexp {^u_bypass[./]([a-z0-9_]+?)(?:_reg)?\\?\[([0-9]+)\\?\]} [$inst getName] -> register bit]} continue
  if {$register ni $slice_registers || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set slice($register,$bit) $inst
}
set bit_count 0
while {[$block findBTerm "[lindex $slice_pins 0]\[$bit_count\]"] ne "NULL"} {
  incr bit_count
}
set missing {}
foreach register $slice_registers {
  for {set bit 0} {$bit < $bit_count} {incr bit} {
    if {![info exists slice($register,$bit)]} {
      lappend missing "$register\[$bit\]"
    }
  }
}
if {$missing ne {}} {
  error "slice: [llength $missing] slice registers not in the netlist, such as [lrange $missing 0 4]"
}

# rows of bit b and tier t, counted up from the row through the middle of its east pins
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[lindex [$block getRows] 0] getSpacing]
set core_x [[$block getCoreArea] xMin]
set core_sites [expr {([[$block getCoreArea] xMax] - $core_x) / $site_width}]
for {set bit 0} {$bit < $bit_count} {incr bit} {
  set sum 0
  foreach name $slice_pins {
    set box [[$block findBTerm "$name\[$bit\]"] getBBox]
    incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_y [expr {$sum / [llength $slice_pins]}]
  for {set tier 0} {$tier < [llength $slice_tiers]} {incr tier} {
    set y [expr {$pin_y + $tier * $row_height}]
    set bit_rows($bit,$tier) {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax]} {
        lappend bit_rows($bit,$tier) $row
      }
    }
    if {$bit_rows($bit,$tier) eq {}} {
      error "slice: no row for tier $tier of bit $bit"
    }
  }
}

# occupied sites of a row: gaps between its pieces and cells already fixed there
proc row_occupied {block rows core_x site_width core_sites} {
  set pieces {}
  foreach row $rows {
    set box [$row getBBox]
    lappend pieces [list [expr {([$box xMin] - $core_x) / $site_width}] [expr {([$box xMax] - $core_x) / $site_width}]]
  }
  set occupied {}
  set cursor 0
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece start end
    if {$start > $cursor} {
      lappend occupied [list $cursor $start]
    }
    set cursor $end
  }
  if {$cursor < $core_sites} {
    lappend occupied [list $cursor $core_sites]
  }
  set row_box [[lindex $rows 0] getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend occupied [list [expr {([$box xMin] - $core_x) / $site_width}] \
                           [expr {([$box xMax] - $core_x + $site_width - 1) / $site_width}]]
  }
  return $occupied
}

# columns packed westward from cursor, each moved west past any occupied site
proc fit_columns {occupied widths gaps cursor} {
  set starts {}
  foreach width $widths gap $gaps {
    set x [expr {$cursor - $width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $occupied {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$low - $width}]
          set moved 1
        }
      }
    }
    if {$x < 0} {
      error "slice: the columns do not fit in the row"
    }
    lappend starts $x
    set cursor [expr {$x - $gap}]
  }
  return $starts
}

proc collides {starts widths occupied} {
  foreach start $starts width $widths {
    foreach span $occupied {
      lassign $span low high
      if {$start < $high && $start + $width > $low} {
        return 1
      }
    }
  }
  return 0
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] dx] == round($keepout_size * $dbu)} {
    set keepout [$blockage getBBox]
  }
}
set gap_sites [expr {round($slice_group_gap * $dbu / $site_width)}]
set band_west $core_sites
set rerouted 0
set site_file [open $build_dir/slice_sites.tsv w]
puts $site_file "register\tbit\tinstance\tsite_x\tsite_y"
set tier 0
foreach groups $slice_tiers {
  set registers [concat {*}$groups]
  set widths {}
  set gaps {}
  foreach group $groups {
    foreach register $group {
      set width 0
      for {set bit 0} {$bit < $bit_count} {incr bit} {
        set width [expr {max($width, [[$slice($register,$bit) getMaster] getWidth])}]
      }
      lappend widths [expr {($width + $site_width - 1) / $site_width}]
      lappend gaps [expr {$register eq [lindex $group end] ? $gap_sites : 0}]
    }
  }

  # one set of straight columns clear of the taps in every row away from the keep-out
  set common {}
  for {set bit 0} {$bit < $bit_count} {incr bit} {
    set box [[lindex $bit_rows($bit,$tier) 0] getBBox]
    set beside_keepout($bit) [expr {[$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}]
    set occupied($bit) [row_occupied $block $bit_rows($bit,$tier) $core_x $site_width $core_sites]
    if {!$beside_keepout($bit)} {
      lappend common {*}$occupied($bit)
    }
  }
  set columns [fit_columns $common $widths $gaps $core_sites]
  set band_west [expr {min($band_west, [lindex $columns end])}]

  # rows beside the keep-out keep those columns only where they are clear of it
  for {set bit 0} {$bit < $bit_count} {incr bit} {
    set starts $columns
    if {$beside_keepout($bit) && [collides $columns $widths $occupied($bit)]} {
      set starts [fit_columns $occupied($bit) $widths $gaps $core_sites]
      incr rerouted
    }
    set row [lindex $bit_rows($bit,$tier) 0]
    set y [[$row getBBox] yMin]
    foreach register $registers start $starts {
      set inst $slice($register,$bit)
      set x [expr {$core_x + $start * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $site_file [format "%s\t%d\t%s\t%.3f\t%.3f" $register $bit [$inst getName] \
                         [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  incr tier
}
close $site_file
puts [format "slice: band from x %.3f to the east edge, keep-out ends at x %.3f" \
        [expr {($core_x + $band_west * $site_width) / double($dbu)}] [expr {[$keepout xMax] / double($dbu)}]]
puts "slice: [llength $slice_registers] columns of $bit_count bits placed, $rerouted rows moved around the keep-out"
