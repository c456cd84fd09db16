set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# the core's leakage budget allows SLVT in at most 28% of the cells
set slvt_limit 0.28

# taps, fill and decap have no flavour that matters, and the macros are not cells
array set count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set share [expr {$cells ? double($count(SL)) / $cells : 0.0}]
set failed [expr {$cells == 0 || $share > $slvt_limit}]
puts [format "%s vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.0f%%)" [expr {$failed ? "FAIL" : "pass"}] \
        $cells $count(L) $count(R) $count(SL) [expr {100 * $share}] [expr {100 * $slvt_limit}]]
exit $failed
