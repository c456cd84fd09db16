# release 1.5: release 1.2's routed layout with tied-off spare cells, for later changes in the metal and via layers
include = ["signoff/fprs.limits.toml", "signoff/fprs.sources.toml"]
name = "fprs_spare"
design = "eco/design.json"
patience = 2

[files]
synth = "build/eco/synth/fprs.v"
def = "build/fprs_spare/final.def"
gds = "build/fprs_spare/final.gds"

# release 1.2's routed layout is the start: no released cell may move, and
# the stage's own bounds come from its trial run
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the clock_tree item takes every added flip-flop as a new sink, whatever
# drives its clock pin. The spare flops' clock pins are tied low, and the
# spare check shows them off every clock net.
except = ["spare_r*_sdfh_*"]
reason = "release 1.5 adds spare cells to release 1.2's routed layout and is a drop-in for its site; the spare flip-flops are tied off, with no clock"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the spare table's 2,560 cells and room for a few repair buffers
[[goal]]
figure = "cells_added"
max = 2580

[[goal]]
figure = "nets_rerouted"
max = 850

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
built = "build/fprs_spare/fprs.sources.toml"

# the spare check, seen to fail on a spare input moved onto a signal net
[[fault]]
name = "spare_input_on_signal"
build = "sed -i '0,/( spare_r00_c00_nand2_1 A ) /s///; 0,/^    - net1 ( /s//    - net1 ( spare_r00_c00_nand2_1 A ) ( /' build/fprs_spare/final.def"
# the damaged layout is taken as it stands, so make must not rebuild it
command = "make -o build/fprs_spare/final.def -o build/fprs_spare/final.odb -o build/fprs_spare/final.v -o build/fprs_spare/final.spef spare-check"
says = "FAIL spare ties"
needs = ["build/fprs_spare/final.def"]
