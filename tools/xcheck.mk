XCHECK_SIM = poppy sim
XCHECK_DIR ?= build/xcheck
XCHECK_FILES = tb/fprs_xcheck.f
XCHECK_BAD_CASE = tests/cases/xcheck_no_reset

# The RTL's assertions are left out: they are checked by every bench run in two
# states, and some fire on unknown values before the reset has acted.
XCHECK_OPTIONS = --top fprs_xcheck_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify --no-assert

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
