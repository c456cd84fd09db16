set design fprs
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set liberty_files {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set fast_liberty_files [string map {_SS_ _FF_} $liberty_files]
set macro_cell fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_cell.lef
set macro_liberty $::env(MACRO_LIB)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}

# floorplan
# die frozen with the RTL, sized from its netlist for 50% at the start
set die_size {101.736 152.550}
set core_margin 1.08
set site_name asap7sc7p5t

# monitor keep-out, as fractions of the outline
set keepout_size 14.0
set keepout_centre {0.65 0.55}
set keepout_layers {M1 M2 M3 M4 M5}

# monitor signal corridor, from the east edge across the keep-out, with one free track each side
set corridor_layer M6
set corridor_edge east
set corridor_tracks 16
set corridor_spacing_tracks 1

# payload macros
set macro_orient MY
set macro_clearance 1.0
set macro_channel 6.0
set macro_stack_gap 0.04
set macro_pass_gap 0.0
set macro_halo 1.08
set macro_channel_blockage 0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7

# scan
set scan_chain_count 16
set scan_enable_port scan_en
set synchronizer_first_stages {u_core_rst_sync[./]stage1_q u_axi_rst_sync[./]stage1_q}

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set port_skew_limit 30.0
set clock_slew_limit 60.0
set clock_tree_options {}
set gate_direct_sinks 0
set gate_direct_slew 0.0

# repair, in ps
set setup_margin 60.0
set hold_margin 25.0

# routing
set clock_layers M4-M7
# over the SRAMs, which block M1 to M4, M6 is the only horizontal layer left, and
# it carries copy 0's pins across copy 1, so no layer's capacity is held back.
set routing_adjustment {M2-M7 0.0}
set congestion_iterations 100
set grt_repair_options {}
set route_slack_limit 30.0
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules $platform_dir/rcx_patterns.rules

# a derivative's own settings, read over those above
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
