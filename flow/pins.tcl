set tech [$db getTech]
set die [$block getDieArea]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# port names to bterms, bus bits from 0 up
proc port_bits {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $bterm]
  }
  set bits {}
  for {set bit 0} {[set bterm [$block findBTerm "$name\[$bit\]"]] ne "NULL"} {incr bit} {
    lappend bits $bterm
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return $bits
}

proc ports_in_order {block names} {
  set bterms {}
  foreach name $names {
    lappend bterms {*}[port_bits $block $name]
  }
  return $bterms
}

# each pin takes the free track nearest its wanted place
proc place_on_track {bterm layer edge position} {
  upvar #0 pin_tracks($layer) tracks pin_used used
  set best -1
  foreach track $tracks {
    if {[info exists used($layer,$track)]} continue
    if {$best < 0 || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  set used($layer,$best) 1
  set block [$bterm getBlock]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  switch $edge {
    north {set location [list [expr {double($best) / $dbu}] [expr {double([$die yMax]) / $dbu}]]}
    south {set location [list [expr {double($best) / $dbu}] [expr {double([$die yMin]) / $dbu}]]}
    east  {set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($best) / $dbu}]]}
    west  {set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($best) / $dbu}]]}
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $location -force_to_die_boundary
}
suppress_message PPL 70

# pins spread evenly from low to high, in list order
proc spread_pins {bterms layer edge low high} {
  set count [llength $bterms]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach bterm $bterms {
    place_on_track $bterm $layer $edge [expr {round($low + ($index + 0.5) * $step)}]
    incr index
  }
}

set horizontal [$tech findLayer $pin_layer_horizontal]
set vertical [$tech findLayer $pin_layer_vertical]
set pin_tracks($horizontal) [[$block findTrackGrid $horizontal] getGridY]
set pin_tracks($vertical) [[$block findTrackGrid $vertical] getGridX]
set corner [expr {round(2.0 * $dbu)}]

# east bit rows: each bit owns rows_per_bit cell rows, bit 0 at the south,
# and the six data pins of bit b sit in bit b's rows
set east_bit_ports {add_res_data mul_res_data add_iss_src1_data add_iss_src2_data mul_iss_src1_data mul_iss_src2_data}
set east_control_ports {
  add_res_valid add_res_tag mul_res_valid mul_res_tag
  add_iss_valid add_iss_opcode add_iss_dst_valid add_iss_dst_tag add_iss_pc add_iss_rc add_iss_latency
  add_iss_src1_class add_iss_src2_class
  mul_iss_valid mul_iss_opcode mul_iss_dst_valid mul_iss_dst_tag mul_iss_pc mul_iss_rc mul_iss_latency
  mul_iss_src1_class mul_iss_src2_class
  pipe_hold
}
set east_control [ports_in_order $block $east_control_ports]
set bit_count [llength [port_bits $block [lindex $east_bit_ports 0]]]
set control_pitch [expr {4 * [$horizontal getPitch]}]
set row_dbu [$site getHeight]
set control_rows [expr {int(ceil(double([llength $east_control]) * $control_pitch / $row_dbu))}]
set core_box [$block getCoreArea]
set core_rows [expr {([$core_box yMax] - [$core_box yMin]) / $row_dbu}]
set rows_per_bit [expr {($core_rows - $control_rows - 4) / $bit_count}]
set bit_base [expr {[$core_box yMin] + 2 * $row_dbu}]
puts "pins: $bit_count bit rows of $rows_per_bit cell rows each"

for {set bit 0} {$bit < $bit_count} {incr bit} {
  set bottom [expr {$bit_base + $bit * $rows_per_bit * $row_dbu}]
  set step [expr {double($rows_per_bit * $row_dbu) / [llength $east_bit_ports]}]
  set index 0
  foreach name $east_bit_ports {
    place_on_track [$block findBTerm "$name\[$bit\]"] $horizontal east [expr {round($bottom + ($index + 0.5) * $step)}]
    incr index
  }
  # load data enters at the west edge in the same row as its bit
  place_on_track [$block findBTerm "ld_data\[$bit\]"] $horizontal west [expr {round($bottom + 0.5 * $rows_per_bit * $row_dbu)}]
}
set bits_top [expr {$bit_base + $bit_count * $rows_per_bit * $row_dbu}]
spread_pins $east_control $horizontal east $bits_top [expr {$die_y2 - $corner}]

# west, load return
set west_control [ports_in_order $block {ld_wake_valid ld_wake_tag ld_valid ld_tag ld_hold}]
spread_pins $west_control $horizontal west $bits_top [expr {$die_y2 - $corner}]

# north, dispatch
set north [ports_in_order $block {
  disp_valid disp_ready disp_opcode disp_dst_valid disp_dst_tag
  disp_src1_tag disp_src1_ready disp_src2_tag disp_src2_ready disp_pc disp_rc
  disp_src1_data disp_src2_data
}]
spread_pins $north $vertical north $corner [expr {$die_x2 - $corner}]

# south, clk in the middle, control port to its west, resets and scan to its east
set middle [expr {$die_x2 / 2}]
place_on_track [$block findBTerm clk] $vertical south $middle
set south_west [ports_in_order $block {
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp axi_rst_n axi_clk_en
}]
spread_pins $south_west $vertical south $corner [expr {$middle - $corner}]
set south_east [ports_in_order $block {rst_n scan_en}]
foreach scan_in [port_bits $block scan_in] scan_out [port_bits $block scan_out] {
  lappend south_east $scan_in $scan_out
}
spread_pins $south_east $vertical south [expr {$middle + $corner}] [expr {$die_x2 - $corner}]

# every port must have been placed by name
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}
