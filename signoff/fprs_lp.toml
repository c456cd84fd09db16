# release 1.4: release 1.2 with its register banks clock gated, at 900 MHz in an outline of its own
include = ["signoff/fprs_lp.limits.toml", "signoff/fprs_lp.sources.toml"]
name = "fprs_lp"
design = "lp/design.json"
patience = 2

[files]
synth = "build/fprs_lp/synth/fprs.v"
def = "build/fprs_lp/final.def"
gds = "build/fprs_lp/final.gds"

# the derivative keeps release 1.2's port list and the edges and order of its
# pins; the outline, the pin shapes, the cells and the clock tree are its own
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pin_order"]
reason = "release 1.4 has release 1.2's ports, pin edges and pin order in an outline of its own"

[[mode]]
name = "func"
sdc = ["constraints/fprs_lp_func.sdc"]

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

# a gate of the age matrix opened beyond its bits' loads changes no port, so the
# assertion beside it must fail the bench
[[fault]]
name = "age_matrix_gate_widened"
build = "sed -i 's/assign enable = write & (alloc_select/assign enable = (alloc_select/' build/fprs_lp/src/rtl/fprs_select.sv"
fails = "bench"

[power]
mode = "func"

[[rebuilt]]
committed = "signoff/fprs_lp.sources.toml"
built = "build/fprs_lp/fprs.sources.toml"

# the register diff against release 1.2, with one more register changed than the list gives
[[fault]]
name = "lp_register_not_listed"
build = "sed -i '/u_bypass.add_res_tag_q\\[0\\]/,/);/s/\\.D([^)]*)/.D(scan_en)/' build/fprs_lp/synth/fprs.v"
# the damaged netlist is taken as it stands, so make must not synthesize it again
command = "make -o build/fprs_lp/synth/fprs.v -o build/eco/synth/fprs.v lp-release-diff"
says = "FAIL lp release diff"
needs = ["build/fprs_lp/synth/fprs.v", "build/eco/synth/fprs.v"]
