BUILD_DIR ?= build/fprs
SCAN_SIM = poppy sim
SCAN_NETLIST ?= $(BUILD_DIR)/place.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# where synthesis gates register banks, shift holds every gate's functional enable at 0,
# so that a gate whose test enable misses scan_en stops its registers
SCAN_GATE_MODEL ?= $(if $(filter 1,$(SYNTH_CLOCK_GATING)),tests/cells,tb/cells)/ICGx2_ASAP7_75t_L.sv
SCAN_OWN_MODELS = $(SCAN_GATE_MODEL) tb/sram/fakeregfile_64x64.sv
SCAN_TB = tb/fprs_scan_tb.sv

# the SRAM model's $error on a read and a write of one address fails the run too
SCAN_SIM_OPTIONS = --timescale 1ns/10ps -nospecify --threads 4 --build-threads 4 --top fprs_scan_tb

# shift every chain of a netlist in four states, failing on a wrong or unknown bit
.PHONY: scan-shift
scan-shift: $(SCAN_TB) scripts/scan_cell_models.py $(SCAN_OWN_MODELS) $(wildcard $(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  [ -f $$file ] || { echo "FAIL scan: $$file not found"; exit 1; }; \
	done
	@python3 scripts/scan_cell_models.py --netlist $(SCAN_NETLIST) --kit $(SCAN_KIT_MODELS) \
	  --own $(SCAN_OWN_MODELS) --output $(SCAN_DIR)/cells.v > $(SCAN_DIR)/models.log 2>&1 \
	  || { cat $(SCAN_DIR)/models.log; exit 1; }
	@start=$$(date +%s); \
	timeout 600 $(SCAN_SIM) $(SCAN_SIM_OPTIONS) $(SCAN_DIR)/cells.v $(SCAN_OWN_MODELS) $(SCAN_NETLIST) $(SCAN_TB) \
	  +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E "^(pass|FAIL) scan|^scan chain" $(SCAN_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ] || ! grep -q "^pass scan:" $(SCAN_DIR)/scan_shift.log; then \
	  grep -q "^FAIL scan" $(SCAN_DIR)/scan_shift.log || { tail -20 $(SCAN_DIR)/scan_shift.log; \
	    echo "FAIL scan: the simulation ended with status $$status"; }; \
	  exit 1; \
	fi; \
	echo "scan: $(SCAN_NETLIST) simulated in $$(( $$(date +%s) - start )) s"

# the same simulation must fail on each planted fault, with the line expected for it
SCAN_BAD_CASE = tests/cases/scan_bad
SCAN_BAD_DIR = $(SCAN_DIR)/bad
SCAN_BAD_RUNS = $(shell grep -v '^\#' $(SCAN_BAD_CASE)/expected_failures | cut -d' ' -f1)

.PHONY: scan-shift-bad
scan-shift-bad: $(SCAN_BAD_CASE)/plant_faults.py $(SCAN_BAD_CASE)/expected_failures $(BUILD_DIR)/place.v \
    $(BUILD_DIR)/scan_chains.txt $(SCAN_TB) scripts/scan_cell_models.py
	@python3 $(SCAN_BAD_CASE)/plant_faults.py --netlist $(BUILD_DIR)/place.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --output $(SCAN_BAD_DIR)
	@missed=0; \
	for run in $(SCAN_BAD_RUNS); do \
	  expected=$$(grep "^$$run " $(SCAN_BAD_CASE)/expected_failures | cut -d' ' -f2-); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$(SCAN_BAD_DIR)/$$run/place.v \
	      SCAN_CHAINS=$(SCAN_BAD_DIR)/$$run/scan_chains.txt SCAN_DIR=$(SCAN_BAD_DIR)/$$run > $(SCAN_BAD_DIR)/$$run.log 2>&1; then \
	    echo "$$run: the simulation passed a bad input"; missed=1; \
	  elif awk -v line="$$expected" 'index($$0, line) > 0 { print; found = 1 } END { exit !found }' $(SCAN_BAD_DIR)/$$run.log; then \
	    :; \
	  else \
	    echo "$$run: no line starting '$$expected'"; tail -5 $(SCAN_BAD_DIR)/$$run.log; missed=1; \
	  fi; \
	done; \
	[ $$missed -eq 0 ] && echo "every planted fault was found"

# with one gate's test enable tied to 0, every chain through that gate's flops must fail
SCAN_GATE_BAD_CASE = tests/cases/scan_gate_bad
SCAN_GATE_BAD_DIR = $(SCAN_DIR)/gate_bad

.PHONY: scan-shift-gate-bad
scan-shift-gate-bad: $(SCAN_GATE_BAD_CASE)/tie_test_enable.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_TB) $(SCAN_OWN_MODELS)
	@python3 $(SCAN_GATE_BAD_CASE)/tie_test_enable.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --output $(SCAN_GATE_BAD_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$(SCAN_GATE_BAD_DIR)/netlist.v \
	    SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_GATE_BAD_DIR) > $(SCAN_GATE_BAD_DIR).log 2>&1; then \
	  echo "FAIL scan gate: the simulation passed with a test enable tied to 0"; exit 1; \
	fi; \
	missed=0; \
	for chain in $$(cat $(SCAN_GATE_BAD_DIR)/failing_chains); do \
	  grep "^FAIL scan chain $$chain:" $(SCAN_GATE_BAD_DIR).log || { echo "FAIL scan gate: chain $$chain did not fail"; missed=1; }; \
	done; \
	[ $$missed -eq 0 ] && echo "scan gate: every chain through the tied gate's flops failed"
