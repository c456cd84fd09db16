# times in ps, loads in fF

# clocks
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the payload macros have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
# shift holds scan_en high at every pin that it reaches through its buffers and
# inverters, except the test enables of the clock gates. In shift those are high
# and every gate is open, but held high in the timer they make it drop the kit's
# clock gate's rising clock arc, and with it every register behind the gate. Left
# free, each gate passes the clock and is timed with either value.
proc scan_enable_loads {} {
    set loads {0 {} 1 {}}
    set front [list [get_nets scan_en] 1]
    while {[llength $front] > 0} {
        set next {}
        foreach {net value} $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set instance [get_cells -of_objects $pin]
                if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                    set out_value [expr {[get_property $instance is_inverter] ? 1 - $value : $value}]
                    foreach out [get_pins -of_objects $instance -filter "direction == output"] {
                        lappend next [get_nets -of_objects $out] $out_value
                    }
                } elseif {![get_property $instance is_clock_gate]} {
                    dict lappend loads $value $pin
                }
            }
        }
        set front $next
    }
    return $loads
}
if {![info exists ::env(SCAN_EN_FREE)]} {
    set scan_loads [scan_enable_loads]
    # the scan multiplexers and the other logic that scan_en drives take its shift value
    set_case_analysis 1 [dict get $scan_loads 1]
    if {[llength [dict get $scan_loads 0]] > 0} {
        # the loads behind an odd number of inverters take the opposite value
        set_case_analysis 0 [dict get $scan_loads 0]
    }
}
# The shift views leave scan_en free altogether, so that they carry its setup
# and hold arcs.

# drivers and loads
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional inputs take the longest functional budget, and every port is timed against clk.
set functional_in [get_ports -filter "direction == input" {disp_* add_res_* mul_res_* ld_* axi_clk_en}]
set_input_delay {*}$core -max 610 $functional_in
set_input_delay {*}$core -min 0 $functional_in
set_input_delay {*}$core -max 1110 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" s_axi_*]
set functional_out [get_ports {disp_ready add_iss_* mul_iss_* pipe_hold ld_hold}]
set_output_delay {*}$core -max 500 $functional_out
set_output_delay {*}$core -min 0 $functional_out
set_output_delay {*}$core -max 1110 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" s_axi_*]

# both resets are asynchronous and go only to their two-stage synchronizers. The bound of one core
# period keeps their wires short, and hold is left out because the synchronizers absorb any arrival.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
