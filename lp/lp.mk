LP_DIR = build/fprs_lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(ECO_PATCHES) $(wildcard lp/rtl.patch)
LP_FUNC_SDC = constraints/fprs_lp_func.sdc
LP_SHIFT_SDC = constraints/fprs_shift.sdc

# release 1.2's RTL, model and testbench, with the derivative's own patch on the copy
$(LP_SRC)/sources.sum: $(LP_PATCHES) $(FROZEN_SOURCES) FORCE
	$(call patched_sources,$(LP_DIR),$(LP_PATCHES))

.PHONY: lp-src
lp-src: $(LP_SRC)/sources.sum

# a sub-make in the derivative's folder without its constraints would lay out release 1.1 there
ifeq ($(BUILD_DIR),$(LP_DIR))
ifneq ($(FUNC_SDC) $(DESIGN_FILE) $(LAYOUT_SETTINGS),$(LP_FUNC_SDC) lp/design.json lp/settings.tcl)
$(error $(LP_DIR) is built only with $(LP_FUNC_SDC), lp/design.json and lp/settings.tcl; use the lp-* targets)
endif
endif

# the rules below run from the top folder; the derivative's own sub-makes leave them out
ifneq ($(BUILD_DIR),$(LP_DIR))

# the flow's own rules, in the derivative's folder with its constraints, design file, netlist,
# settings, clock gating and cell name. The netlist is named, because release 1.1's exported
# one would otherwise be the floorplan's prerequisite.
LP_MAKE = $(MAKE) BUILD_DIR=$(LP_DIR) DESIGN_FILE=lp/design.json MACRO_LIB=$(MACRO_LIB) \
  SYNTH_NETLIST=$(LP_DIR)/synth/fprs.v VIEW_CELL=fprs_lp \
  FUNC_SDC=$(LP_FUNC_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) VIEW_LIBRARY=fprs_lp \
  SYNTH_CLOCK_GATING=1 LAYOUT_SETTINGS=lp/settings.tcl LAYOUT_OUTPUT_HOLD=25

.PHONY: lp-synth lp-floorplan lp-place lp-final lp-sources lp-equiv lp-early
.PHONY: lp-floorplan-check lp-floorplan-check-bad lp-slice-check lp-check-vt lp-layout lp-checks
lp-synth: $(LP_SRC)/sources.sum $(MACRO_LIB)
	+$(LP_MAKE) synth

lp-floorplan: lp-synth
	+$(LP_MAKE) floorplan

lp-place: lp-synth
	+$(LP_MAKE) place

lp-final: lp-synth
	+$(LP_MAKE) final-gds

lp-sources: lp-final
	+$(LP_MAKE) $(LP_DIR)/fprs.sources.toml

lp-layout: lp-sources

lp-equiv: lp-place
	+$(LP_MAKE) equiv

lp-early: lp-place
	signoff run signoff/fprs_lp.toml --early $(LP_DIR)/place.def

lp-floorplan-check: lp-place
	+$(LP_MAKE) floorplan-check

lp-floorplan-check-bad: lp-place
	+$(LP_MAKE) floorplan-check-bad BAD_SETTINGS=tests/cases/floorplan_bad/lp_settings.tcl

lp-slice-check: lp-final
	+$(LP_MAKE) slice-check

lp-check-vt: lp-final
	+$(LP_MAKE) check-vt

# the four-state check reads the derivative's copy
$(LP_SRC)/fprs_xcheck.sum: tb/fprs_xcheck.f $(LP_SRC)/sources.sum FORCE
	$(input_sums)

$(LP_SRC)/fprs_xcheck.f: $(LP_SRC)/fprs_xcheck.sum
	sed 's|^|$(LP_SRC)/|' tb/fprs_xcheck.f > $@


# the project's own checks on the derivative's layout and its RTL
lp-checks: lp-layout $(LP_SRC)/fprs_xcheck.f
	status=0; \
	$(LP_MAKE) floorplan-check CHECK_DEF=$(LP_DIR)/final.def || status=1; \
	$(LP_MAKE) slice-check || status=1; \
	$(LP_MAKE) check-vt || status=1; \
	$(LP_MAKE) scan-shift SCAN_NETLIST=$(LP_DIR)/final.v SCAN_DIR=$(LP_DIR)/scan || status=1; \
	$(MAKE) lp-scan-shift-gate-bad LP_SCAN_NETLIST=$(LP_DIR)/final.v || status=1; \
	$(MAKE) xcheck XCHECK_FILES=$(LP_SRC)/fprs_xcheck.f XCHECK_DIR=$(LP_DIR)/xcheck || status=1; \
	$(MAKE) lp-release-diff || status=1; \
	cmp -s $(LP_DIR)/fprs.sources.toml signoff/fprs_lp.sources.toml \
	  || echo "signoff/fprs_lp.sources.toml differs from the one built from the derivative's layout"; \
	exit $$status

# leakage of the derivative at the slow corner, from the layout's own power report
$(LP_DIR)/reports/leakage.sum: grade/leakage.tcl $(FLOW_COMMON) $(LP_FUNC_SDC) $(LP_DIR)/final.odb FORCE
	$(input_sums)

$(LP_DIR)/reports/leakage.rpt: $(LP_DIR)/reports/leakage.sum
	@mkdir -p $(LP_DIR)/logs
	LEAKAGE_DB=$(LP_DIR)/final.odb LEAKAGE_REPORT=$@.new FUNC_SDC=$(LP_FUNC_SDC) \
	  $(LAYOUT) grade/leakage.tcl > $(LP_DIR)/logs/leakage.log 2>&1 || (tail -20 $(LP_DIR)/logs/leakage.log; false)
	mv $@.new $@
	@grep "^leakage:" $(LP_DIR)/logs/leakage.log

.PHONY: lp-leakage
lp-leakage: lp-layout $(LP_DIR)/reports/leakage.rpt

# worst output hold of the derivative's layout at each corner against the
# budget, in the layout's own timing, for the run records
.PHONY: lp-output-hold
lp-output-hold: lp-layout
	@mkdir -p $(LP_DIR)/reports $(LP_DIR)/logs
	env -u OUTPUT_HOLD_MARGIN -u PORT_HOLD_MARGIN -u SCAN_EN_FREE BUILD_DIR=$(LP_DIR) FUNC_SDC=$(LP_FUNC_SDC) \
	  LAYOUT_SETTINGS=lp/settings.tcl OUTPUT_HOLD_REPORT=$(LP_DIR)/reports/output_hold.rpt \
	  $(LAYOUT) lp/output_hold.tcl > $(LP_DIR)/logs/output_hold.log 2>&1 || (tail -20 $(LP_DIR)/logs/output_hold.log; false)
	@grep "^output hold:" $(LP_DIR)/logs/output_hold.log

# the derivative's picture for runs/
.PHONY: lp-image
lp-image: lp-layout
	+$(LP_MAKE) final-image

runs/layout_lp.png: lp-image
	convert $(LP_DIR)/reports/final.png -resize 320x -colors 32 PNG8:$@

endif
include lp/handoff.mk
