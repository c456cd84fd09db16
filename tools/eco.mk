ifneq ($(BUILD_DIR),$(ECO_DIR))
FROZEN_SYNTH = build/fprs/synth/fprs.v

# the patched RTL, synthesized by the frozen script
$(ECO_SYNTH): $(ECO_SRC)/sources.sum FORCE
	$(MAKE) BUILD_DIR=$(ECO_DIR) DESIGN_FILE=eco/design.json synth

# registers whose next state differs between the frozen and the patched netlists
$(ECO_DIR)/changed_registers.sum: $(FROZEN_SYNTH) $(ECO_SYNTH) tools/eco_equiv.tcl FORCE
	$(input_sums)

$(ECO_DIR)/changed_registers.txt: $(ECO_DIR)/changed_registers.sum
	tclsh tools/eco_equiv.tcl diff $(ECO_DIR)/diff $(FROZEN_SYNTH) $(ECO_SYNTH) $@ $(SS_LIBERTY) \
	  > $(ECO_DIR)/diff.log 2>&1 || (tail -20 $(ECO_DIR)/diff.log; false)
	@grep -E "^(eco diff|FAIL)" $(ECO_DIR)/diff.log

# the ECO's final netlist against the patched synthesized netlist, scan held off
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.v $(ECO_SYNTH) tools/eco_equiv.tcl
	@tclsh tools/eco_equiv.tcl prove $(ECO_DIR)/equiv $(ECO_SYNTH) $(ECO_DIR)/final.v $(ECO_DIR)/equiv.rpt $(SS_LIBERTY) \
	  > $(ECO_DIR)/equiv.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(ECO_DIR)/equiv.log || tail -20 $(ECO_DIR)/equiv.log; \
	  exit $$status

# the diff again and again, for its record
REPEAT_COUNT ?= 10
REPEAT_PARALLEL ?= 1
.PHONY: eco-diff-repeat
eco-diff-repeat:
	@tools/eco_diff_repeat.sh $(ECO_DIR)/repeat $(REPEAT_COUNT) $(REPEAT_PARALLEL) $(FROZEN_SYNTH) $(ECO_SYNTH) $(SS_LIBERTY)

endif
