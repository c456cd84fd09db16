# release 1.2: the counters saturate, made as a functional ECO on release 1.1's routed layout
include = ["signoff/fprs.limits.toml", "signoff/fprs.sources.toml"]
name = "fprs_eco"
design = "eco/design.json"
patience = 2

[files]
synth = "build/eco/synth/fprs.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# release 1.1's routed layout is the start: nothing of it may move, and the
# ECO's own bounds come from the trial run of its stage
[frozen]
start = "build/fprs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 is a functional ECO made on release 1.1's routed layout"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "setup_slack_ns"
min = 0.060

[[goal]]
figure = "hold_slack_ns"
min = 0.025

[[mode]]
name = "func"
sdc = ["constraints/fprs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fprs_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/fprs/lib/fakeregfile_64x64.lib"
model = ["tb/sram/fakeregfile_64x64.sv"]
# port budgets that the locked limits leave out
[[timing.port]]
name = ["disp_ready", "pipe_hold", "ld_hold"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["axi_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.555]

# scan ports are idle in func and take the operand ports' budget there
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# shift times every port against clk, inputs at the longest functional budget
[[timing.port]]
name = ["disp_*", "add_res_*", "mul_res_*", "ld_*", "axi_clk_en"]
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["disp_ready", "add_iss_*", "mul_iss_*", "pipe_hold", "ld_hold"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]

# scan_en is timed in shift to the clock gates' test enables, which the constraints leave free
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.000]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.000]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap in scan flip-flops and stitch the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-stage synchronizer in its own domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection inputs are not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset of an address is not decoded"

[power]
mode = "func"

[[rebuilt]]
committed = "signoff/fprs.sources.toml"
built = "build/eco/fprs.sources.toml"

# the ECO's bench on release 1.1's counters, which wrap
[[fault]]
name = "release_1_1_counters"
build = "patch -R -d build/eco/src -p1 -s < eco/rtl.patch"
fails = "bench"

# the ECO's own checks, each seen to fail on a damaged copy
[[fault]]
name = "eco_gate_swapped"
build = "sed -i '0,/AND2x2_ASAP7_75t_L eco_/s//OR2x2_ASAP7_75t_L eco_/' build/eco/final.v"
# the damaged netlist is taken as it stands, so make must not rebuild it from the layout
command = "make -o build/eco/final.v -o build/eco/synth/fprs.v eco-equiv"
says = "FAIL eco equivalence"
needs = ["build/eco/final.v", "build/eco/synth/fprs.v"]

[[fault]]
name = "eco_patch_lost"
build = "cp build/fprs/synth/fprs.v build/eco/synth/fprs.v && rm -f build/eco/changed_registers.txt"
command = "make -o build/eco/synth/fprs.v -o build/fprs/synth/fprs.v build/eco/changed_registers.txt"
says = "FAIL eco diff"
needs = ["build/eco/synth/fprs.v", "build/fprs/synth/fprs.v"]
