XCHECK_SIM = poppy sim
XCHECK_DIR ?= build/xcheck
XCHECK_FILES = tb/fprs_xcheck.f
XCHECK_BAD_CASE = tests/cases/xcheck_no_reset

XCHECK_OPTIONS = --top fprs_xcheck_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify

# four-state run from an unknown start: no control output may be unknown after reset
.PHONY: xcheck
xcheck: $(XCHECK_FILES) $(shell cat $(XCHECK_FILES))
	@mkdir -p $(XCHECK_DIR)
	@timeout 600 $(XCHECK_SIM) -f $(XCHECK_FILES) $(XCHECK_OPTIONS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; grep -E "BENCH (PASS|FAIL)" $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(XCHECK_DIR)/xcheck.log)" != "BENCH PASS" ]; then \
	  tail -5 $(XCHECK_DIR)/xcheck.log; echo "FAIL xcheck: status $$status"; exit 1; fi

# the same run without a reset must fail with the expected line
.PHONY: xcheck-bad
xcheck-bad: $(XCHECK_FILES) $(shell cat $(XCHECK_FILES))
	@mkdir -p $(XCHECK_DIR)
	@timeout 600 $(XCHECK_SIM) -f $(XCHECK_FILES) $(XCHECK_OPTIONS) $$(grep -v '^#' $(XCHECK_BAD_CASE)/plusargs) \
	  > $(XCHECK_DIR)/xcheck_bad.log 2>&1; \
	status=$$?; expected="$$(grep -v '^#' $(XCHECK_BAD_CASE)/expected)"; \
	if [ $$status -eq 0 ]; then echo "the four-state check passed without a reset"; exit 1; fi; \
	grep -qF "$$expected" $(XCHECK_DIR)/xcheck_bad.log || { echo "expected line not printed: $$expected"; exit 1; }; \
	echo "the four-state check failed without a reset, as it must"

# every two-state start of the core reset synchronizer and sequencer reaches reset
# and then run after the two-cycle pulse of test=start, and some do not without it
SWEEP_FILES = rtl/fprs_reset_sync.sv rtl/fprs_core_reset_seq.sv tests/reset_sweep/reset_sweep_tb.sv
SWEEP_OPTIONS = --top reset_sweep_tb --seed 1 --threads 1 --timescale 1ns/1ps

.PHONY: reset-sweep
reset-sweep: $(SWEEP_FILES)
	@mkdir -p $(XCHECK_DIR)
	@timeout 600 $(XCHECK_SIM) $(SWEEP_OPTIONS) $(SWEEP_FILES) > $(XCHECK_DIR)/sweep.log 2>&1; \
	status=$$?; grep -E "^(sweep|pass sweep|FAIL sweep)" $(XCHECK_DIR)/sweep.log; \
	if [ $$status -ne 0 ] || ! grep -q "^pass sweep" $(XCHECK_DIR)/sweep.log; then \
	  tail -5 $(XCHECK_DIR)/sweep.log; echo "FAIL sweep: status $$status"; exit 1; fi
	@timeout 600 $(XCHECK_SIM) $(SWEEP_OPTIONS) $(SWEEP_FILES) +no_pulse > $(XCHECK_DIR)/sweep_bad.log 2>&1; \
	if grep -q "FAIL sweep" $(XCHECK_DIR)/sweep_bad.log; then echo "the sweep failed without the reset pulse, as it must"; \
	else tail -5 $(XCHECK_DIR)/sweep_bad.log; echo "FAIL sweep: it passed without the reset pulse"; exit 1; fi
