PROOF_DIR ?= build/proofs

# mutants that change no output: the module that each one mutates, and its
# lemmas. Each lemma must pass, and each bad variant must fail as its case says.
# the .sby file reads the mutated copy from MUTANT<n>_<MODULE>, such as MUTANT98_STATION.
MUTANT98_RTL = rtl/fprs_station.sv
MUTANT98_TASKS = station readers
MUTANT11_RTL = rtl/fprs_latency.sv
MUTANT11_TASKS = shadow
MUTANT106_RTL = rtl/fprs_station.sv
MUTANT106_TASKS = station late
MUTANT108_RTL = rtl/fprs_station.sv
MUTANT108_TASKS = station timers rebroadcast grants capture
MUTANT109_RTL = rtl/fprs_wakeup.sv
MUTANT109_TASKS = wakeup dispatch station readers
MUTANT110_RTL = rtl/fprs_station.sv
MUTANT110_TASKS = station readers
PROVED_MUTANTS = 98 11 106 108 109 110

define mutant_proof
MUTANT$(1)_DIR = $$(PROOF_DIR)/mutant$(1)
MUTANT$(1)_COPY = $$(MUTANT$(1)_DIR)/$$(basename $$(notdir $$(MUTANT$(1)_RTL)))_mutant$(1).sv
MUTANT$(1)_VARIABLE = MUTANT$(1)_$$(shell echo $$(basename $$(notdir $$(MUTANT$(1)_RTL))) | sed 's/^fprs_//' | tr a-z A-Z)
MUTANT$(1)_BAD_TASKS = $$(shell grep -v '^\#' tests/cases/mutant$(1)_bad/expected_failures | cut -d' ' -f1)

.PHONY: proof-mutant$(1)
proof-mutant$(1): $$(wildcard tests/proofs/mutant$(1)/*) tests/cases/mutant$(1)_bad/expected_failures $$(MUTANT$(1)_RTL)
	@rm -rf $$(MUTANT$(1)_DIR)
	@mkdir -p $$(MUTANT$(1)_DIR)
	@cp $$(MUTANT$(1)_RTL) $$(MUTANT$(1)_COPY)
	@patch --quiet --fuzz=0 $$(MUTANT$(1)_COPY) tests/proofs/mutant$(1)/mutant$(1).patch \
	  || { echo "FAIL proof-mutant$(1): the mutant patch does not apply to $$(MUTANT$(1)_RTL)"; exit 1; }
	@export $$(MUTANT$(1)_VARIABLE)=$$(abspath $$(MUTANT$(1)_COPY)); \
	status=0; \
	for task in $$(MUTANT$(1)_TASKS) $$(MUTANT$(1)_BAD_TASKS); do \
	  start=$$$$(date +%s); \
	  timeout 7200 sby -f tests/proofs/mutant$(1)/mutant$(1).sby -d $$(MUTANT$(1)_DIR)/$$$$task $$$$task > $$(MUTANT$(1)_DIR)/$$$$task.log 2>&1; \
	  echo "$$$$task: $$$$(grep -o 'DONE (.*)' $$(MUTANT$(1)_DIR)/$$$$task.log | tail -1) in $$$$(( $$$$(date +%s) - start )) s"; \
	done; \
	for task in $$(MUTANT$(1)_TASKS); do \
	  grep -q "DONE (PASS, rc=0)" $$(MUTANT$(1)_DIR)/$$$$task.log || { echo "FAIL proof-mutant$(1): $$$$task did not pass"; status=1; }; \
	done; \
	for task in $$(MUTANT$(1)_BAD_TASKS); do \
	  expected=$$$$(grep "^$$$$task " tests/cases/mutant$(1)_bad/expected_failures | cut -d' ' -f2-); \
	  grep -q "DONE (FAIL, rc=2)" $$(MUTANT$(1)_DIR)/$$$$task.log && grep -qF "$$$$expected" $$(MUTANT$(1)_DIR)/$$$$task.log \
	    || { echo "FAIL proof-mutant$(1): $$$$task did not fail with '$$$$expected'"; status=1; }; \
	done; \
	[ $$$$status -eq 0 ] && echo "pass proof-mutant$(1): mutant $(1) changes no output"
endef

$(foreach mutant,$(PROVED_MUTANTS),$(eval $(call mutant_proof,$(mutant))))
