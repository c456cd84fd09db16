set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $build_dir/floorplan.odb
source $flow_dir/timing.tcl

source $flow_dir/scan_swap.tcl
source $flow_dir/slice_place.tcl

# a first placement orders the scan chains
set place_density 0.60
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# a buffer at every port, so that no port meets logic directly
buffer_ports

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
puts [format "place: after global placement, worst slack %.3f ns, total negative slack %.3f ns" \
        [expr {[worst_slack -max] / 1000.0}] [expr {[total_negative_slack -max] / 1000.0}]]
repair_design
detailed_placement
global_connect

source $flow_dir/slice_report.tcl

# reports at the slow corner
set timing_report $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
set cells 0
foreach flavour {SL L R} {
  set flavour_count($flavour) 0
}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] &&
      ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr flavour_count($flavour)
    incr cells
  }
}
puts [format "place: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells \
        {*}[lmap flavour {SL L R} {expr {100.0 * $flavour_count($flavour) / $cells}}]]
puts [format "place: after repair and legalization, worst slack %.3f ns, total negative slack %.3f ns" \
        [expr {[worst_slack -max] / 1000.0}] [expr {[total_negative_slack -max] / 1000.0}]]

# the stage fails on an illegal placement, an open supply or an untimed endpoint;
# it then keeps its layout only under another name
set faults {}
if {[catch {check_placement -report_file_name $report_dir/place_placement.rpt}]} {
  lappend faults "illegal placement"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt}]} {
    lappend faults "open $net grid"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}
# check_setup also lists endpoints that only a set_max_delay times, so each is held to its slack
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report_dir/place_setup.rpt
set setup_report [open $report_dir/place_setup.rpt]
set warning ""
set untimed 0
foreach line [split [read $setup_report] \n] {
  if {[string match Warning:* $line]} {
    set warning $line
    if {![string match "*unconstrained endpoints*" $line]} {
      lappend faults [string range $line 9 end]
    }
  } elseif {[string match "*unconstrained endpoints*" $warning] && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq {} || [get_property $pin slack_max] > 1e29} {
      incr untimed
    }
  }
}
close $setup_report
if {$untimed > 0} {
  lappend faults "$untimed endpoints untimed"
}

if {$faults ne {}} {
  write_def $build_dir/place_failed.def
  error "place: [join $faults {; }]"
}
file delete $build_dir/place_failed.def
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v
