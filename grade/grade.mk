GRADE_DIR = build/fprs_1ghz
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(ECO_PATCHES) $(wildcard grade/rtl.patch)
GRADE_FUNC_SDC = constraints/fprs_1ghz_func.sdc
GRADE_SHIFT_SDC = constraints/fprs_1ghz_shift.sdc

# release 1.2's RTL, model and testbench, with the grade's own timing patch if it has one
$(GRADE_SRC)/sources.sum: $(GRADE_PATCHES) $(FROZEN_SOURCES) FORCE
	$(call patched_sources,$(GRADE_DIR),$(GRADE_PATCHES))

.PHONY: grade-src
grade-src: $(GRADE_SRC)/sources.sum

# a sub-make in the grade's folder without its constraints would lay out release 1.1 there
ifeq ($(BUILD_DIR),$(GRADE_DIR))
ifneq ($(FUNC_SDC) $(DESIGN_FILE),$(GRADE_FUNC_SDC) grade/design.json)
$(error $(GRADE_DIR) is built only with $(GRADE_FUNC_SDC) and grade/design.json; use the grade-* targets)
endif
endif

# the rules below run from the top folder; the grade's own sub-makes leave them out
ifneq ($(BUILD_DIR),$(GRADE_DIR))

# the flow's own rules, in the grade's folder with its constraints, design file and netlist.
# The netlist is named here, because release 1.1's exported one would otherwise be the
# floorplan's prerequisite, and a new grade netlist would leave the floorplan as it was.
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) DESIGN_FILE=grade/design.json MACRO_LIB=$(MACRO_LIB) \
  SYNTH_NETLIST=$(GRADE_DIR)/synth/fprs.v \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEW_LIBRARY=fprs_1ghz

.PHONY: grade-synth grade-place grade-final grade-sources grade-equiv grade-early
.PHONY: grade-floorplan-check grade-floorplan-check-bad grade-layout grade-checks
grade-synth: $(GRADE_SRC)/sources.sum $(MACRO_LIB)
	+$(GRADE_MAKE) synth

grade-place: grade-synth
	+$(GRADE_MAKE) place

grade-final: grade-synth
	+$(GRADE_MAKE) final-gds

grade-sources: grade-final
	+$(GRADE_MAKE) $(GRADE_DIR)/fprs.sources.toml

grade-layout: grade-sources

grade-equiv: grade-place
	+$(GRADE_MAKE) equiv

grade-early: grade-place
	signoff run signoff/fprs_1ghz.toml --early $(GRADE_DIR)/place.def

grade-floorplan-check: grade-place
	+$(GRADE_MAKE) floorplan-check

grade-floorplan-check-bad: grade-place
	+$(GRADE_MAKE) floorplan-check-bad

# the four-state check reads the grade's copy
$(GRADE_SRC)/fprs_xcheck.sum: tb/fprs_xcheck.f $(GRADE_SRC)/sources.sum FORCE
	$(input_sums)

$(GRADE_SRC)/fprs_xcheck.f: $(GRADE_SRC)/fprs_xcheck.sum
	sed 's|^|$(GRADE_SRC)/|' tb/fprs_xcheck.f > $@

# the grade's abstract against release 1.2's: size, pins, supply shapes, keep-out and corridor
RELEASE_LEF = $(ECO_DIR)/handoff/fprs.lef
GRADE_LEF = $(GRADE_DIR)/handoff/fprs.lef

.PHONY: grade-abstract-check
grade-abstract-check: grade-layout eco-layout
	+$(ECO_MAKE) $(RELEASE_LEF)
	+$(GRADE_MAKE) $(GRADE_LEF)
	python3 grade/compare_abstract.py $(RELEASE_LEF) $(GRADE_LEF)

# the project's own checks on the grade's layout and its RTL
grade-checks: grade-layout $(GRADE_SRC)/fprs_xcheck.f
	status=0; \
	$(GRADE_MAKE) floorplan-check CHECK_DEF=$(GRADE_DIR)/final.def || status=1; \
	$(GRADE_MAKE) slice-check || status=1; \
	$(GRADE_MAKE) check-vt || status=1; \
	$(GRADE_MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/final.v SCAN_DIR=$(GRADE_DIR)/scan || status=1; \
	$(MAKE) xcheck XCHECK_FILES=$(GRADE_SRC)/fprs_xcheck.f XCHECK_DIR=$(GRADE_DIR)/xcheck || status=1; \
	$(MAKE) grade-abstract-check || status=1; \
	cmp -s $(GRADE_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from the grade's layout"; \
	exit $$status

# the grade's hand-off, checked against its configuration's own timing
GRADE_SIGNOFF_REPORT ?= build/signoff/handoff_1ghz/report.json
GRADE_HANDOFF = $(GRADE_MAKE) SIGNOFF_CONFIG=signoff/fprs_1ghz.toml SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORT) \
  LAYOUT_START="placed and routed anew inside release 1.2's outline, pins and supply shapes" \
  $(if $(filter build/signoff/fprs_1ghz/%,$(GRADE_SIGNOFF_REPORT)),-o $(GRADE_SIGNOFF_REPORT))

.PHONY: grade-handoff grade-handoff-check-bad
grade-handoff: grade-layout
	+$(GRADE_HANDOFF) block-handoff

grade-handoff-check-bad: grade-layout
	+$(GRADE_HANDOFF) handoff-check-bad

# release 1.2's routed layout timed under the grade's constraints, by path class
RELEASE_DIR = $(ECO_DIR)
$(GRADE_DIR)/reports/start_classes.sum: grade/path_classes.tcl $(GRADE_FUNC_SDC) $(RELEASE_DIR)/final.odb \
    $(RELEASE_DIR)/final.spef $(FLOW_COMMON) FORCE
	$(input_sums)

$(GRADE_DIR)/reports/start_classes.rpt: $(GRADE_DIR)/reports/start_classes.sum
	@mkdir -p $(GRADE_DIR)/logs
	CLASS_DB=$(RELEASE_DIR)/final.odb CLASS_SPEF=$(RELEASE_DIR)/final.spef CLASS_REPORT=$@.new FUNC_SDC=$(GRADE_FUNC_SDC) \
	  $(LAYOUT) grade/path_classes.tcl > $(GRADE_DIR)/logs/start_classes.log 2>&1 \
	  || (tail -20 $(GRADE_DIR)/logs/start_classes.log; false)
	mv $@.new $@
	@cat $@

.PHONY: grade-start-classes grade-classes
grade-start-classes: $(GRADE_DIR)/reports/start_classes.rpt

# the grade's own layout, every endpoint under 100 ps by class, and its SLVT cells by class
$(GRADE_DIR)/reports/final_classes.sum: grade/path_classes.tcl $(GRADE_FUNC_SDC) $(GRADE_DIR)/final.odb \
    $(GRADE_DIR)/final.spef $(FLOW_COMMON) FORCE
	$(input_sums)

$(GRADE_DIR)/reports/final_classes.rpt: $(GRADE_DIR)/reports/final_classes.sum
	@mkdir -p $(GRADE_DIR)/logs
	CLASS_DB=$(GRADE_DIR)/final.odb CLASS_SPEF=$(GRADE_DIR)/final.spef CLASS_REPORT=$@.new FUNC_SDC=$(GRADE_FUNC_SDC) \
	  CLASS_SLACK_LIMIT=100 CLASS_VT=1 $(LAYOUT) grade/path_classes.tcl > $(GRADE_DIR)/logs/final_classes.log 2>&1 \
	  || (tail -20 $(GRADE_DIR)/logs/final_classes.log; false)
	mv $@.new $@
	@sed -n '1,/^$$/p;/^class/,/^hold/p;/^SLVT/,/^$$/p;/^result to operand:/p' $@

grade-classes: grade-layout $(GRADE_DIR)/reports/final_classes.rpt

# leakage of release 1.2 and of the grade at the slow corner, from the layout's own power report
$(GRADE_DIR)/reports/leakage_%.sum: grade/leakage.tcl $(FLOW_COMMON) $(RELEASE_DIR)/final.odb $(GRADE_DIR)/final.odb FORCE
	$(input_sums)

LEAKAGE_DB = $(if $(filter release,$*),$(RELEASE_DIR),$(GRADE_DIR))/final.odb
$(GRADE_DIR)/reports/leakage_%.rpt: $(GRADE_DIR)/reports/leakage_%.sum
	@mkdir -p $(GRADE_DIR)/logs
	LEAKAGE_DB=$(LEAKAGE_DB) LEAKAGE_REPORT=$@.new FUNC_SDC=$(GRADE_FUNC_SDC) \
	  $(LAYOUT) grade/leakage.tcl > $(GRADE_DIR)/logs/leakage_$*.log 2>&1 || (tail -20 $(GRADE_DIR)/logs/leakage_$*.log; false)
	mv $@.new $@
	@grep "^leakage:" $(GRADE_DIR)/logs/leakage_$*.log

# the grade's picture for runs/
.PHONY: grade-image
grade-image: grade-layout
	+$(GRADE_MAKE) final-image

runs/layout_1ghz.png: grade-image
	convert $(GRADE_DIR)/reports/final.png -resize 320x -colors 32 PNG8:$@

.PHONY: grade-leakage
grade-leakage: grade-layout eco-layout $(GRADE_DIR)/reports/leakage_release.rpt $(GRADE_DIR)/reports/leakage_grade.rpt

endif
