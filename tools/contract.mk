CONTRACT_SIM = poppy sim
CONTRACT_DIR ?= build/contract
CONTRACT_BAD_CASE = tests/cases/contract_bad
CONTRACT_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["files"]))') \
                  tb/sram/fakeregfile_64x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv
CONTRACT_OPTIONS = --top fprs_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps

# the bench with a rename that reuses a tag too early must fail on the contract check
.PHONY: contract-bad
contract-bad: $(CONTRACT_FILES) $(CONTRACT_BAD_CASE)/plusargs $(CONTRACT_BAD_CASE)/expected
	@mkdir -p $(CONTRACT_DIR)
	@timeout 600 $(CONTRACT_SIM) $(CONTRACT_OPTIONS) $(CONTRACT_FILES) $$(grep -v '^#' $(CONTRACT_BAD_CASE)/plusargs) \
	  > $(CONTRACT_DIR)/contract_bad.log 2>&1; \
	status=$$?; expected="$$(grep -v '^#' $(CONTRACT_BAD_CASE)/expected)"; \
	if [ $$status -eq 0 ]; then echo "the bench passed with a tag reused too early"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "the bench timed out"; exit 1; fi; \
	grep -F "$$expected" $(CONTRACT_DIR)/contract_bad.log | head -1 | grep . \
	  || { tail -5 $(CONTRACT_DIR)/contract_bad.log; echo "expected line not printed: $$expected"; exit 1; }; \
	echo "the bench failed on the rename contract, as it must"
