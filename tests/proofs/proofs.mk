PROOF_DIR ?= build/proofs
MUTANT98_DIR = $(PROOF_DIR)/mutant98
MUTANT98_SBY = tests/proofs/mutant98/mutant98.sby
MUTANT98_BAD_CASE = tests/cases/mutant98_bad
MUTANT98_TASKS = station readers
MUTANT98_BAD_TASKS = $(shell grep -v '^\#' $(MUTANT98_BAD_CASE)/expected_failures | cut -d' ' -f1)

# control mutant 98 changes no output: both lemmas pass, and each fails on its bad variant
.PHONY: proof-mutant98
proof-mutant98: $(MUTANT98_SBY) $(wildcard tests/proofs/mutant98/*) $(MUTANT98_BAD_CASE)/expected_failures rtl/fprs_station.sv
	@rm -rf $(MUTANT98_DIR)
	@mkdir -p $(MUTANT98_DIR)
	@cp rtl/fprs_station.sv $(MUTANT98_DIR)/fprs_station_mutant98.sv
	@patch --quiet --fuzz=0 $(MUTANT98_DIR)/fprs_station_mutant98.sv tests/proofs/mutant98/mutant98.patch \
	  || { echo "FAIL proof-mutant98: the mutant patch does not apply to rtl/fprs_station.sv"; exit 1; }
	@export MUTANT98_STATION=$(abspath $(MUTANT98_DIR))/fprs_station_mutant98.sv; \
	status=0; \
	for task in $(MUTANT98_TASKS) $(MUTANT98_BAD_TASKS); do \
	  start=$$(date +%s); \
	  timeout 1800 sby -f $(MUTANT98_SBY) -d $(MUTANT98_DIR)/$$task $$task > $(MUTANT98_DIR)/$$task.log 2>&1; \
	  echo "$$task: $$(grep -o 'DONE (.*)' $(MUTANT98_DIR)/$$task.log | tail -1) in $$(( $$(date +%s) - start )) s"; \
	done; \
	for task in $(MUTANT98_TASKS); do \
	  grep -q "DONE (PASS, rc=0)" $(MUTANT98_DIR)/$$task.log || { echo "FAIL proof-mutant98: $$task did not pass"; status=1; }; \
	done; \
	for task in $(MUTANT98_BAD_TASKS); do \
	  expected=$$(grep "^$$task " $(MUTANT98_BAD_CASE)/expected_failures | cut -d' ' -f2-); \
	  grep -q "DONE (FAIL, rc=2)" $(MUTANT98_DIR)/$$task.log && grep -qF "$$expected" $(MUTANT98_DIR)/$$task.log \
	    || { echo "FAIL proof-mutant98: $$task did not fail with '$$expected'"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "pass proof-mutant98: mutant 98 changes no output"

MUTANT11_DIR = $(PROOF_DIR)/mutant11
MUTANT11_SBY = tests/proofs/mutant11/mutant11.sby
MUTANT11_BAD_CASE = tests/cases/mutant11_bad
MUTANT11_BAD_TASKS = $(shell grep -v '^\#' $(MUTANT11_BAD_CASE)/expected_failures | cut -d' ' -f1)

# mutant 11 of the seed 3 draw changes no output: the shadow lemma passes and fails on its bad variant
.PHONY: proof-mutant11
proof-mutant11: $(MUTANT11_SBY) $(wildcard tests/proofs/mutant11/*) $(MUTANT11_BAD_CASE)/expected_failures rtl/fprs_latency.sv
	@rm -rf $(MUTANT11_DIR)
	@mkdir -p $(MUTANT11_DIR)
	@cp rtl/fprs_latency.sv $(MUTANT11_DIR)/fprs_latency_mutant11.sv
	@patch --quiet --fuzz=0 $(MUTANT11_DIR)/fprs_latency_mutant11.sv tests/proofs/mutant11/mutant11.patch \
	  || { echo "FAIL proof-mutant11: the mutant patch does not apply to rtl/fprs_latency.sv"; exit 1; }
	@export MUTANT11_LATENCY=$(abspath $(MUTANT11_DIR))/fprs_latency_mutant11.sv; \
	status=0; \
	for task in shadow $(MUTANT11_BAD_TASKS); do \
	  start=$$(date +%s); \
	  timeout 1800 sby -f $(MUTANT11_SBY) -d $(MUTANT11_DIR)/$$task $$task > $(MUTANT11_DIR)/$$task.log 2>&1; \
	  echo "$$task: $$(grep -o 'DONE (.*)' $(MUTANT11_DIR)/$$task.log | tail -1) in $$(( $$(date +%s) - start )) s"; \
	done; \
	grep -q "DONE (PASS, rc=0)" $(MUTANT11_DIR)/shadow.log || { echo "FAIL proof-mutant11: shadow did not pass"; status=1; }; \
	for task in $(MUTANT11_BAD_TASKS); do \
	  expected=$$(grep "^$$task " $(MUTANT11_BAD_CASE)/expected_failures | cut -d' ' -f2-); \
	  grep -q "DONE (FAIL, rc=2)" $(MUTANT11_DIR)/$$task.log && grep -qF "$$expected" $(MUTANT11_DIR)/$$task.log \
	    || { echo "FAIL proof-mutant11: $$task did not fail with '$$expected'"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "pass proof-mutant11: mutant 11 changes no output"
