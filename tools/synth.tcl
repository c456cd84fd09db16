lassign $argv out_dir sdc_file vts
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# slow corner, the base flavour first so that it sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $vts {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# the platform bars the smallest cells for congestion. Scan swaps every flip-flop for SDFH
# later, so only DFFHQN may be mapped, and latches are not wanted anywhere. The reset
# synchronizers have no reset and map like any other register.
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {$clock_gating} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
}

# the layout is proved register by register against the RTL, so registers keep their
# names and polarity and none is merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top fprs {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# register banks that share an enable get the kit's clock gate, the cell of the AXI clock's
# gate. The result and load input words take their pins in every cycle, so their gates
# would stay open and cost more than they save. The layout ties each test enable to scan_en.
if {$clock_gating} {
    set_clock_gating -cells ICGx2_ASAP7_75t_L -except {
        u_bypass.add_res_q u_bypass.add_res_tag_q u_bypass.mul_res_q u_bypass.mul_res_tag_q
        u_bypass.ld_data_q u_bypass.ld_tag_q
    }
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/fprs.v
