ifeq ($(BUILD_DIR),build/fprs)

# the spare layout's final netlist against the patched synthesized netlist, scan held off
.PHONY: spare-equiv
spare-equiv: $(SPARE_DIR)/final.v $(ECO_SYNTH) tools/eco_equiv.tcl
	@tclsh tools/eco_equiv.tcl prove $(SPARE_DIR)/equiv $(ECO_SYNTH) $(SPARE_DIR)/final.v $(SPARE_DIR)/equiv.rpt $(SS_LIBERTY) \
	  > $(SPARE_DIR)/equiv.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(SPARE_DIR)/equiv.log || tail -20 $(SPARE_DIR)/equiv.log; \
	  exit $$status

endif
