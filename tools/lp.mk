ifneq ($(BUILD_DIR),$(LP_DIR))
LP_SYNTH = $(LP_DIR)/synth/fprs.v

$(LP_SYNTH): $(LP_SRC)/sources.sum $(MACRO_LIB) FORCE
	+$(LP_MAKE) synth

# the synthesized netlist against the derivative's RTL, in a folder of its own
.PHONY: lp-equiv-synth
lp-equiv-synth: $(LP_SYNTH)
	+$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_SYNTH) EQUIV_DIR=$(LP_DIR)/equiv_synth

# registers whose next state differs from release 1.2's, clock gates taken as enables
$(LP_DIR)/release_changes.sum: $(ECO_SYNTH) $(LP_SYNTH) tools/eco_equiv.tcl $(wildcard lp/load_changes.tsv) FORCE
	$(input_sums)

# the registers that only the derivative has come from the list
LP_ADDED = $(if $(wildcard lp/load_changes.tsv),$(shell awk -F'\t' '$$3 == "added" {print $$1}' lp/load_changes.tsv))

$(LP_DIR)/release_changes.txt: $(LP_DIR)/release_changes.sum
	tclsh tools/eco_equiv.tcl diff -gated -added "$(LP_ADDED)" $(LP_DIR)/release_diff $(ECO_SYNTH) $(LP_SYNTH) $@ $(SS_LIBERTY) \
	  > $(LP_DIR)/release_diff.log 2>&1 || (grep -E "^FAIL" $(LP_DIR)/release_diff.log || tail -20 $(LP_DIR)/release_diff.log; false)
	@grep -E "^eco diff: round" $(LP_DIR)/release_diff.log

# only the registers of the list may differ, and every bit of each listed word must.
# Without a patch of its own the derivative has no list, and nothing may differ.
LP_LOAD_CHANGES ?= $(if $(wildcard lp/rtl.patch),lp/load_changes.tsv)

.PHONY: lp-release-diff
lp-release-diff: $(LP_DIR)/release_changes.txt scripts/compare_load_changes.py $(LP_LOAD_CHANGES)
	@python3 scripts/compare_load_changes.py --changed $< $(addprefix --list ,$(LP_LOAD_CHANGES)) --netlist $(LP_SYNTH) \
	  --release $(ECO_SYNTH)

# shift on the last netlist of the layout, and with one gate's test enable tied to 0
LP_SCAN_NETLIST ?= $(firstword $(wildcard $(LP_DIR)/final.v) $(LP_DIR)/place.v)

.PHONY: lp-scan-shift lp-scan-shift-gate-bad
lp-scan-shift: $(LP_SCAN_NETLIST)
	+$(LP_MAKE) scan-shift SCAN_NETLIST=$(LP_SCAN_NETLIST) SCAN_DIR=$(LP_DIR)/scan

lp-scan-shift-gate-bad: $(LP_SCAN_NETLIST)
	+$(LP_MAKE) scan-shift-gate-bad SCAN_NETLIST=$(LP_SCAN_NETLIST) SCAN_DIR=$(LP_DIR)/scan

endif
