lassign $argv module netlist cells

set_thread_count 1

# slow corner R-Vt, the spares' flavour
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}

# only the logic kinds of the spare table may be used, one size of each
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top fprs_metal_change $module
synthesize -goal area
report_cell_usage
write_netlist $netlist
