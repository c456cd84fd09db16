SYNTH_EXE = gatesyn
LAYOUT_EXE = laypnr

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/fprs.v
EQUIV_DIR = $(BUILD_DIR)/equiv

# flavours that synthesis may map to, the base one first
SYNTH_VTS ?= L SL

# 1 where register banks get clock gates, for the clock-gated derivative
SYNTH_CLOCK_GATING ?= 0

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
DESIGN_FILE ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# slow-corner Liberty of every flavour, for the reference and the proofs
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

$(SYNTH_DIR)/synth.sum: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(DESIGN_FILE) FORCE
	$(input_sums)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) "$(SYNTH_VTS)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(EQUIV_DIR)/reference.sum: $(RTL_FILES) $(DESIGN_FILE) FORCE
	$(input_sums)

$(EQUIV_DIR)/reference.v: $(EQUIV_DIR)/reference.sum
	mkdir -p $(EQUIV_DIR)
	$(SYNTH_EXE) ref --top fprs $(addprefix --lib ,$(SS_LIBERTY)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(RTL_FILES)

# EQUIV_NETLIST is the netlist under proof, by default the last one of the placement
EQUIV_NETLIST ?= $(PLACED_NETLIST)

.PHONY: equiv
equiv: $(EQUIV_DIR)/reference.v $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	@tclsh tools/equiv.tcl $(EQUIV_DIR)/run $(EQUIV_DIR)/reference.v $(EQUIV_NETLIST) $(SYNTH_DIR)/stages \
	  $(SS_LIBERTY) > $(EQUIV_DIR)/equiv.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/equiv.log; echo "FAIL equiv: $(EQUIV_NETLIST) is not proved equal to the RTL"; false)
	grep "Verdict" $(EQUIV_DIR)/equiv.log
