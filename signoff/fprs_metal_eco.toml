# release 1.6: the count stopped flag, made in the metal and via layers alone on release 1.5's routed layout
include = ["signoff/fprs.limits.toml", "signoff/fprs.sources.toml"]
name = "fprs_metal_eco"
design = "eco/metal/design.json"
patience = 2

[files]
synth = "build/fprs_metal_eco/synth/fprs.v"
def = "build/fprs_metal_eco/final.def"
gds = "build/fprs_metal_eco/final.gds"

# release 1.5's routed layout is the start: every cell, fill included, stays
# where it stands. The clock_tree item takes the flag's flop, a spare whose
# clock pin moved from its cluster's tie cell to a leaf of the tree, as a
# changed sink; the spare check holds that leaf's buffer and other sinks to
# release 1.5's. The layers item is not kept for M1, because it counts each
# new VIA12 on a spare's M1 pin as a change of M1, and a pin on M1 cannot be
# reached without one; the comparison of the GDS by layer judges the M1 mask.
[frozen]
start = "build/fprs_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_r00_c05_sdfh_2"]
reason = "release 1.6 is a change of function made with release 1.5's spare cells in the metal and via layers alone; the flag's flop is a spare that now takes its clock from a leaf of the tree"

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
max = 0

# the trial run's 36 (21 released nets and 15 new ones) and a quarter more
[[goal]]
figure = "nets_rerouted"
max = 45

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
built = "build/fprs_metal_eco/fprs.sources.toml"

# the bench on release 1.5's STATUS, whose bit 24 reads 0
[[fault]]
name = "release_1_5_status"
build = "patch -R -d build/fprs_metal_eco/src -p1 -s < eco/metal/rtl.patch"
fails = "bench"

# the spare check, seen to fail on a used spare put back on its tie net
[[fault]]
name = "metal_used_spare_tied"
build = "sed -i '0,/^    - metal_count_stopped_q_qn ( spare_r00_c05_inv_1 A ) /s//    - metal_count_stopped_q_qn /; 0,/^    - spare_r00_c05_tie ( /s//    - spare_r00_c05_tie ( spare_r00_c05_inv_1 A ) ( /' build/fprs_metal_eco/final.def"
# the damaged layout is taken as it stands, so make must not rebuild it
command = "make -o build/fprs_metal_eco/final.def -o build/fprs_metal_eco/final.odb -o build/fprs_metal_eco/final.v -o build/fprs_metal_eco/final.spef -o build/fprs_metal_eco/scan_chains.txt metal-spare-check"
says = "FAIL spare used_inputs"
needs = ["build/fprs_metal_eco/final.def"]
