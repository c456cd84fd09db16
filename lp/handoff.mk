# the rules below run from the top folder; the derivative's own sub-makes leave them out
ifneq ($(BUILD_DIR),$(LP_DIR))

# the derivative's hand-off, every view named fprs_lp, checked against its
# configuration's own timing
LP_SIGNOFF_REPORT ?= build/signoff/handoff_lp/report.json
LP_HANDOFF = $(LP_MAKE) SIGNOFF_CONFIG=signoff/fprs_lp.toml SIGNOFF_REPORT=$(LP_SIGNOFF_REPORT) \
  LAYOUT_START="release 1.4, placed and routed anew in its own outline, with release 1.2's pin edges and order" \
  $(if $(filter build/signoff/fprs_lp/%,$(LP_SIGNOFF_REPORT)),-o $(LP_SIGNOFF_REPORT))

# views named fprs would give the chip a second footprint under release 1.2's name
define lp_cell_name
	@$(if $(findstring VIEW_CELL=fprs_lp,$(LP_MAKE)),true,echo "LP_MAKE does not pass VIEW_CELL=fprs_lp"; false)
endef

.PHONY: lp-handoff lp-handoff-check-bad
lp-handoff: lp-layout
	$(lp_cell_name)
	+$(LP_HANDOFF) block-handoff

lp-handoff-check-bad: lp-layout
	$(lp_cell_name)
	+$(LP_HANDOFF) handoff-check-bad

endif
