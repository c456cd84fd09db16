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
set macro_cell fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_cell.lef
set macro_liberty $::env(MACRO_LIB)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}

# floorplan
set aspect_ratio 1.5
set target_utilization 0.50
set core_margin 1.08
set site_name asap7sc7p5t

# monitor keep-out, as fractions of the outline
set keepout_size 14.0
set keepout_centre {0.65 0.55}
set keepout_layers {M1 M2 M3 M4 M5}

# payload macros
set macro_orient MY
set macro_clearance 1.0
set macro_channel 6.0
set macro_halo 1.08

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7

# scan
set scan_chain_count 16
set scan_enable_port scan_en
set synchronizer_first_stages {u_core_rst_sync[./]stage1_q u_axi_rst_sync[./]stage1_q}
