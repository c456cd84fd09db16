kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["add_res_*", "mul_res_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["add_iss_*", "mul_iss_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_sustained_uops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_drain_uops_per_cycle"
min = 2.0

# release 1.2's workload power at TT is 26.86 mW, and the clock-gated derivative takes 18% off it
[[goal]]
figure = "power_mw"
max = 22.0

# the outline comes anew from 50% starting utilization, and never grows past release 1.2's
[[goal]]
figure = "die_area_um2"
max = 15520
