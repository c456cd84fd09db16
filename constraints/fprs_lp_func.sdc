# times in ps, loads in fF

# clocks
create_clock -name clk -period 1111 [get_ports clk]

# the AXI clock is created on the output of its clock gate. axi_clk_en is high in every
# second core cycle, so the gate passes edges 1, 2 and 5 of clk. The gate is found by its
# instance name alone, because the register banks' own fprs_clock_gate instances share its
# module and cell and would match a pattern on them.
set axi_gate [get_cells u_axi_clk_gate.u_icg]
if {[llength $axi_gate] != 1} {
    error "constraints: the AXI clock gate u_axi_clk_gate.u_icg is not in the design"
}
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the payload macros have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
if {![info exists ::env(SCAN_EN_FREE)]} {
    # functional mode holds shift off. The flow leaves scan_en free so that hold repair also sees the chains.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# the layout repairs input hold 5 ps past the budget. Sign-off picks the
# reference register at one corner at a time, and its early arrival at FF
# can stand 5 ps before that of the layout's own pick.
set input_min [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? -$::env(PORT_HOLD_MARGIN) : 0}]

# the layout also repairs output hold OUTPUT_HOLD_MARGIN ps past the budget, as a
# negative minimum delay. The clock tree path of the views spans the gated branches,
# and a chip that captures at its latest end sees up to 45 ps less hold at an
# output than the block's own timing gives.
set output_min [expr {[info exists ::env(OUTPUT_HOLD_MARGIN)] ? -$::env(OUTPUT_HOLD_MARGIN) : 0}]

# dispatch
set dispatch_in [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$core -max 445 $dispatch_in
set_input_delay {*}$core -min $input_min $dispatch_in
set_output_delay {*}$core -max 500 [get_ports disp_ready]
set_output_delay {*}$core -min $output_min [get_ports disp_ready]

# operand ports and hold
set issue_out [get_ports {add_iss_* mul_iss_* pipe_hold}]
set_output_delay {*}$core -max 500 $issue_out
set_output_delay {*}$core -min $output_min $issue_out

# pipe results
set result_in [get_ports {add_res_* mul_res_*}]
set_input_delay {*}$core -max 555 $result_in
set_input_delay {*}$core -min $input_min $result_in

# load return
set load_in [get_ports -filter "direction == input" ld_*]
set_input_delay {*}$core -max 610 $load_in
set_input_delay {*}$core -min $input_min $load_in
set_output_delay {*}$core -max 500 [get_ports ld_hold]
set_output_delay {*}$core -min $output_min [get_ports ld_hold]

# axi4-lite
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1110 $axi_in
set_input_delay {*}$axi -min $input_min $axi_in
set_output_delay {*}$axi -max 1110 $axi_out
set_output_delay {*}$axi -min $output_min $axi_out

# axi clock enable, timed at the gate
set_input_delay {*}$core -max 555 [get_ports axi_clk_en]
set_input_delay {*}$core -min $input_min [get_ports axi_clk_en]

# scan ports, idle in this mode, 500 ps each way
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 500 $scan_in
set_input_delay {*}$core -min $input_min $scan_in
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min $output_min [get_ports scan_out*]

# both resets are asynchronous and go only to their two-stage synchronizers. The bound of one core
# period keeps their wires short, and hold is left out because the synchronizers absorb any arrival.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
