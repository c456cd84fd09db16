# the 1.0 GHz grade of release 1.2, placed and routed anew inside release 1.2's outline and pins
include = ["signoff/fprs_1ghz.limits.toml", "signoff/fprs.sources.toml"]
name = "fprs_1ghz"
design = "grade/design.json"
patience = 2

[files]
synth = "build/fprs_1ghz/synth/fprs.v"
def = "build/fprs_1ghz/final.def"
gds = "build/fprs_1ghz/final.gds"

# the grade sits at release 1.2's site with the same wiring, so its pins and
# outline are release 1.2's; the cells and the clock tree are placed anew
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.2 at the same site"

[[mode]]
name = "func"
sdc = ["constraints/fprs_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fprs_1ghz_shift.sdc"]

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
built = "build/fprs_1ghz/fprs.sources.toml"

# the grade's own check against release 1.2's abstract, seen to fail on a moved supply strap
[[fault]]
name = "supply_strap_moved"
build = "sed -i '0,/RECT  90.52 1.071/s//RECT  90.556 1.071/' build/fprs_1ghz/handoff/fprs.lef"
command = "python3 grade/compare_abstract.py build/eco/handoff/fprs.lef build/fprs_1ghz/handoff/fprs.lef"
says = "FAIL abstract pin VDD"
needs = ["build/eco/handoff/fprs.lef", "build/fprs_1ghz/handoff/fprs.lef"]
