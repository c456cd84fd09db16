include = ["signoff/fprs.limits.toml", "signoff/fprs.sources.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/fprs/synth/fprs.v"
def = "build/fprs/final.def"
gds = "build/fprs/final.gds"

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
built = "build/fprs/fprs.sources.toml"

# the project's own checks, each seen to fail on a damaged copy of the layout
[[fault]]
name = "slvt_over_cap"
build = "sed -i 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/fprs/final.def"
command = "LAYOUT_DEF=build/fprs/final.def openroad -exit -no_init signoff/check_vt.tcl"
says = "FAIL vt"
needs = ["build/fprs/final.def"]

[[fault]]
name = "placed_gate_swapped"
build = "sed -i '0,/AND2x2_ASAP7_75t_L/s//OR2x2_ASAP7_75t_L/' build/fprs/place.v"
# the damaged netlist is taken as it stands, so make must not rebuild it from the layout
command = "make -o build/fprs/place.v -o build/fprs/synth/fprs.v equiv"
says = "FAIL equiv"
needs = ["build/fprs/place.v", "build/fprs/synth/fprs.v", "build/fprs/synth/stages/*"]

[[fault]]
name = "sram_enables_ungated"
build = "python3 tests/cases/scan_bad/plant_faults.py --netlist build/fprs/final.v --chains build/fprs/scan_chains.txt --output build/fprs/scan_bad && cp build/fprs/scan_bad/ungated/place.v build/fprs/final.v"
command = "make -o build/fprs/final.v scan-shift SCAN_NETLIST=build/fprs/final.v SCAN_DIR=build/fprs/scan_fault"
says = "read and write of address"
needs = ["build/fprs/final.v", "build/fprs/scan_chains.txt"]

[[fault]]
name = "die_not_frozen"
build = "sed -i 's/^set die_size .*/set die_size {100.116 152.550}/' flow/settings.tcl"
command = "make -o build/fprs/floorplan.def -o build/fprs/final.def -o build/fprs/scan_chains.txt floorplan-check CHECK_DEF=build/fprs/final.def"
says = "FAIL die"
needs = ["build/fprs/floorplan.def", "build/fprs/final.def", "build/fprs/scan_chains.txt"]
