ifneq ($(BUILD_DIR),$(METAL_DIR))

# registers whose next state differs from release 1.2's; the flag is new, so it is
# cut from the comparison as an added register
METAL_ADDED = u_regs.count_stopped_q
$(METAL_DIR)/changed_registers.sum: $(ECO_SYNTH) $(METAL_SYNTH) tools/eco_equiv.tcl FORCE
	$(input_sums)

$(METAL_DIR)/changed_registers.txt: $(METAL_DIR)/changed_registers.sum
	tclsh tools/eco_equiv.tcl diff -added "$(METAL_ADDED)" $(METAL_DIR)/diff $(ECO_SYNTH) $(METAL_SYNTH) $@ $(SS_LIBERTY) \
	  > $(METAL_DIR)/diff.log 2>&1 || (grep -E "^FAIL" $(METAL_DIR)/diff.log || tail -20 $(METAL_DIR)/diff.log; false)
	@grep -E "^(eco diff|FAIL)" $(METAL_DIR)/diff.log

# release 1.6's final netlist against the patched synthesized netlist, scan held off
.PHONY: metal-equiv
metal-equiv: $(METAL_DIR)/final.v $(METAL_SYNTH) tools/eco_equiv.tcl
	@tclsh tools/eco_equiv.tcl prove $(METAL_DIR)/equiv $(METAL_SYNTH) $(METAL_DIR)/final.v $(METAL_DIR)/equiv.rpt $(SS_LIBERTY) \
	  > $(METAL_DIR)/equiv.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(METAL_DIR)/equiv.log || tail -20 $(METAL_DIR)/equiv.log; \
	  exit $$status

endif
ifeq ($(BUILD_DIR),build/fprs)

# the new logic mapped onto the logic kinds of the spare table alone
METAL_MAP_CELLS = $(shell awk -F'\t' 'NR > 1 && $$1 != "sdfh" && $$1 != "tielo" {print $$2}' spare/spares.tsv)
$(METAL_DIR)/derive/mapped.sum: tools/metal_map.tcl spare/spares.tsv $(METAL_DIR)/derive/change.v FORCE
	$(input_sums)

$(METAL_DIR)/derive/mapped.v: $(METAL_DIR)/derive/mapped.sum
	$(SYNTH_EXE) tools/metal_map.tcl $(METAL_DIR)/derive/change.v $@ "$(METAL_MAP_CELLS)" \
	  > $(METAL_DIR)/logs/map.log 2>&1 || (tail -20 $(METAL_DIR)/logs/map.log; false)
	@grep -E "FLOW-040" $(METAL_DIR)/logs/map.log

endif
