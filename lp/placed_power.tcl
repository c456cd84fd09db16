set platform_dir $::env(PLATFORM_DIR)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# typical corner for the workload, slow corner for leakage alone
define_corners typical slow
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    foreach {corner flavour} {typical TT slow SS} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $flavour] $group]
    }
  }
}
foreach corner {typical slow} {
  read_liberty -corner $corner $::env(MACRO_LIB)
}

read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $platform_dir/setRC.tcl

# a database with its clock tree is timed through it
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# extracted parasitics where a layout has them, else the placement's estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)

# a database without a clock tree gets a trial tree from the tree builder,
# after the dump is read, so that every register keeps its own clock activity
if {$::env(POWER_CLOCKS) eq "trial"} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # the dump knows nothing of the new buffers, so each buffer below a clock
  # gate takes the gated clock's activity, not the free clock's
  set gated_buffers 0
  foreach cell [get_cells -filter "ref_name == BUFx12f_ASAP7_75t_L" clkbuf*] {
    set buffer [get_full_name $cell]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] -filter "direction == output"]
    while {[llength $driver] && [get_property [get_cells -of_objects $driver] ref_name] eq "BUFx12f_ASAP7_75t_L"} {
      set upstream [get_full_name [get_cells -of_objects $driver]]
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $upstream/A]] -filter "direction == output"]
    }
    if {[llength $driver] && [get_property $driver lib_pin_name] eq "GCLK"} {
      lassign [get_property $driver activity] density duty
      set_power_activity -pins [get_pins $buffer/*] -density [expr {$density * 1e-12}] -duty $duty
      incr gated_buffers
    }
  }
  puts "power: [llength [get_cells clkbuf*]] tree buffers, $gated_buffers of them below clock gates"
}

write_verilog $power_dir/netlist.v

report_power -corner typical
report_power -corner typical -digits 6 -format json > $power_dir/typical.json
report_power -corner slow -digits 6 -format json > $power_dir/slow.json
report_power -corner typical -instances [get_cells *] -digits 6 -format json > $power_dir/instances.json

# pin activities, for the table by register bank
set activity [open $power_dir/activity.tsv w]
foreach pin [get_pins -hierarchical *] {
  lassign [get_property $pin activity] density duty
  puts $activity "[get_full_name $pin]\t$density\t$duty"
}
close $activity
