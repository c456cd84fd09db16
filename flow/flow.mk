BUILD_DIR ?= build/fprs
LAYOUT_EXE ?= openroad
LAYOUT ?= $(LAYOUT_EXE) -threads 8 -exit
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/fprs.v
MACRO_LIB ?= $(BUILD_DIR)/lib/fakeregfile_64x64.lib
FUNC_SDC ?= constraints/fprs_func.sdc
PLACED_NETLIST = $(BUILD_DIR)/place.v
PLACED_DEF = $(BUILD_DIR)/place.def
export BUILD_DIR PLATFORM_DIR SYNTH_NETLIST MACRO_LIB FUNC_SDC

# a derivative's own settings over flow/settings.tcl; none for the releases
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS

FLOW_COMMON = flow/flow.mk flow/settings.tcl flow/libraries.tcl $(LAYOUT_SETTINGS)
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl $(SYNTH_NETLIST) $(MACRO_LIB)
PLACE_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/timing.tcl flow/scan_swap.tcl flow/slice_place.tcl \
  flow/scan_stitch.tcl flow/slice_report.tcl $(FUNC_SDC) $(BUILD_DIR)/floorplan.odb

# a stage reruns when the content of one of its inputs changes, not its time,
# because its sum file is rewritten only when the sums differ. The sums also
# run under make -n, so that a dry run shows only the stages whose inputs changed.
# The new sums go to a file of the shell's own, because CI runs makes side by
# side that share the SRAM view's sums.
define input_sums
	+@mkdir -p $(@D)
	+@md5sum $(filter-out FORCE,$^) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# the layout stages leave scan_en free, so that repairs also see the scan paths,
# and hold the inputs 5 ps past their budget, and the outputs LAYOUT_OUTPUT_HOLD
# ps past theirs where it is set. Everything else, sign-off and the views
# included, holds scan_en at 0 in func and times the budgets as written.
define layout_stage
	@mkdir -p $(BUILD_DIR)/logs
	SCAN_EN_FREE=1 PORT_HOLD_MARGIN=5 $(if $(LAYOUT_OUTPUT_HOLD),OUTPUT_HOLD_MARGIN=$(LAYOUT_OUTPUT_HOLD) )$(LAYOUT) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/logs/$(1).log; false)
	@grep -E "^(floorplan|pins|scan|slice|place|clock|cts|grt|route|eco|final|views):" $(BUILD_DIR)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

# floorplan, macros, keep-out, taps, grid and pins
$(BUILD_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(input_sums)

$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.def &: $(BUILD_DIR)/floorplan.sum
	$(call layout_stage,floorplan)

.PHONY: floorplan
floorplan: $(BUILD_DIR)/floorplan.odb

# scan swap, slice columns, placement and scan stitch
$(BUILD_DIR)/place.sum: $(PLACE_INPUTS) FORCE
	$(input_sums)

$(BUILD_DIR)/place.odb $(PLACED_DEF) $(PLACED_NETLIST) $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/slice_sites.tsv &: \
    $(BUILD_DIR)/place.sum
	$(call layout_stage,place)

.PHONY: place
place: $(BUILD_DIR)/place.odb

# clock tree, then repair at both corners
STAGE_COMMON = $(FLOW_COMMON) flow/corners.tcl flow/timing.tcl flow/clock_report.tcl $(FUNC_SDC)

$(BUILD_DIR)/cts.sum: $(STAGE_COMMON) flow/cts.tcl $(BUILD_DIR)/place.odb FORCE
	$(input_sums)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	$(call layout_stage,cts)

.PHONY: cts
cts: $(BUILD_DIR)/cts.odb

# global route and repair on its wires
$(BUILD_DIR)/grt.sum: $(STAGE_COMMON) flow/grt.tcl $(BUILD_DIR)/cts.odb FORCE
	$(input_sums)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.sum
	$(call layout_stage,grt)

.PHONY: grt
grt: $(BUILD_DIR)/grt.odb

# detailed route
$(BUILD_DIR)/route.sum: $(STAGE_COMMON) flow/route.tcl $(BUILD_DIR)/grt.odb FORCE
	$(input_sums)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sum
	$(call layout_stage,route)

.PHONY: route
route: $(BUILD_DIR)/route.odb

# last repairs on extracted wires of the routed layout
$(BUILD_DIR)/eco.sum: $(STAGE_COMMON) flow/eco.tcl $(BUILD_DIR)/route.odb FORCE
	$(input_sums)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	$(call layout_stage,eco)

.PHONY: eco
eco: $(BUILD_DIR)/eco.odb

# fill, the final database, DEF, netlist and parasitics
FINAL_DB = $(BUILD_DIR)/final.odb
FINAL_DEF ?= $(BUILD_DIR)/final.def
$(BUILD_DIR)/final.sum: $(STAGE_COMMON) flow/final.tcl $(BUILD_DIR)/eco.odb FORCE
	$(input_sums)

$(FINAL_DB) $(FINAL_DEF) $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/final.sum
	$(call layout_stage,final)

# the GDS merge takes each cell's layout from the platform's GDS. The SRAMs
# have none and stay as empty cells of their name, to be replaced at the chip.
GDS_FILES = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_.*
$(BUILD_DIR)/final.gds:
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_files="$(GDS_FILES)" \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(BUILD_DIR)/logs/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/gds.log; false)
	@grep -E "^gds:" $(BUILD_DIR)/logs/gds.log

.PHONY: final gds
final: $(FINAL_DB) $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds

# hand-off views, each Liberty corner in a session of its own
VIEWS_DIR ?= $(BUILD_DIR)/handoff
VIEW_LOGS = $(VIEWS_DIR)/logs
ARRIVAL_DIR = $(BUILD_DIR)/arrival
SHIFT_SDC ?= constraints/fprs_shift.sdc
export SHIFT_SDC

define view_session
	@mkdir -p $(VIEW_LOGS)
	VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) $(3) flow/views.tcl > $(VIEW_LOGS)/$(2).log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/$(2).log; false)
	@grep "^views:" $(VIEW_LOGS)/$(2).log
endef

$(VIEWS_DIR)/fprs.lef $(VIEWS_DIR)/fprs_keepout.rpt &:
	$(call view_session,abstract,abstract,$(LAYOUT))

# parasitics as sign-off extracts them, from the final DEF
$(VIEWS_DIR)/fprs.spef:
	$(call view_session,parasitics,parasitics,$(OPENROAD) -no_splash -threads 1 -exit)

# Liberty of each mode and corner; shift leaves scan_en free for its arcs
VIEW_TIMING = $(FINAL_DB) $(VIEWS_DIR)/fprs.spef flow/views.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(VIEWS_DIR)/fprs_func_%.lib:
	$(call view_session,liberty,func_$*,MODE=func CORNER=$* VIEWS_WITHOUT_DRIVERS=1 $(LAYOUT))

$(VIEWS_DIR)/fprs_shift_%.lib:
	$(call view_session,liberty,shift_$*,MODE=shift CORNER=$* VIEWS_WITHOUT_DRIVERS=1 SCAN_EN_FREE=1 $(LAYOUT))

# plain constraints, with the budgets' reference registers taken from the
# routed block's clock arrivals at both corners
$(ARRIVAL_DIR)/arrival_func_%.tsv:
	@mkdir -p $(@D)
	$(call view_session,arrival,arrival_func_$*,MODE=func CORNER=$* ARRIVAL_FILE=$@ $(LAYOUT))

$(ARRIVAL_DIR)/arrival_shift_%.tsv:
	@mkdir -p $(@D)
	$(call view_session,arrival,arrival_shift_$*,MODE=shift CORNER=$* ARRIVAL_FILE=$@ $(LAYOUT))

.SECONDARY: $(foreach item,func_slow func_fast shift_slow shift_fast,$(ARRIVAL_DIR)/arrival_$(item).tsv)
$(VIEWS_DIR)/fprs_%.sdc:
	$(call view_session,sdc,sdc_$*,MODE=$* ARRIVAL_DIR=$(ARRIVAL_DIR) $(LAYOUT))

# the kit's Liberty that the views were timed with, and the SRAM's view
$(VIEWS_DIR)/fprs_libraries.txt:
	$(call view_session,libraries,libraries,tclsh)

$(VIEWS_DIR)/fakeregfile_64x64.lib:
	@mkdir -p $(@D)
	cp $(MACRO_LIB) $@

$(VIEWS_DIR)/fprs.v:
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

$(VIEWS_DIR)/fprs.gds:
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.gds $@

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,fprs.gds fprs.lef fprs_keepout.rpt \
  fprs_func_slow.lib fprs_func_fast.lib fprs_shift_slow.lib fprs_shift_fast.lib \
  fprs.v fprs.spef fprs_func.sdc fprs_shift.sdc fprs_libraries.txt fakeregfile_64x64.lib)

.PHONY: views
views: $(VIEW_FILES)

# slice placement and the result-to-operand path on the routed layout; fails on a miss
.PHONY: slice-check
slice-check: $(FINAL_DB) $(BUILD_DIR)/final.spef $(BUILD_DIR)/slice_sites.tsv
	SLICE_DB=$(FINAL_DB) SLICE_SPEF=$(BUILD_DIR)/final.spef SLICE_REPORT=$(BUILD_DIR)/reports/slice_final.rpt \
	  $(LAYOUT) flow/slice_report.tcl > $(BUILD_DIR)/logs/slice_check.log 2>&1; \
	  status=$$?; grep -E "^slice:|Error" $(BUILD_DIR)/logs/slice_check.log; exit $$status

# displacement of the slice registers in any saved stage
SLICE_DB ?= $(BUILD_DIR)/place.odb
.PHONY: slice-report
slice-report: $(SLICE_DB) $(BUILD_DIR)/slice_sites.tsv
	SLICE_DB=$(SLICE_DB) $(LAYOUT) flow/slice_report.tcl

# floorplan and scan targets, on the placed layout
FLOORPLAN_CHECK = $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

CHECK_DEF ?= $(PLACED_DEF)

.PHONY: floorplan-check
floorplan-check: $(BUILD_DIR)/floorplan.def $(CHECK_DEF) $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/reports
	@FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_DEF=$(CHECK_DEF) CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt \
	  FLOW_SETTINGS=flow/settings.tcl $(FLOORPLAN_CHECK) > $(BUILD_DIR)/reports/floorplan_check.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|floorplan check)" $(BUILD_DIR)/reports/floorplan_check.log \
	  || tail -20 $(BUILD_DIR)/reports/floorplan_check.log; exit $$status

# the same check must fail on a layout with planted faults, and name each of them
BAD_CASE = tests/cases/floorplan_bad
BAD_SETTINGS ?= $(BAD_CASE)/settings.tcl
BAD_DIR = $(BUILD_DIR)/floorplan_bad

.PHONY: floorplan-check-bad
floorplan-check-bad: $(BUILD_DIR)/floorplan.def $(PLACED_DEF) $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BAD_DIR)
	@FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_DEF=$(PLACED_DEF) BAD_DIR=$(BAD_DIR) \
	  $(OPENROAD) -no_splash -exit $(BAD_CASE)/plant_faults.tcl > $(BAD_DIR)/plant.log 2>&1 \
	  || (tail -20 $(BAD_DIR)/plant.log; false)
	@FLOORPLAN_DEF=$(BAD_DIR)/floorplan.def CHECK_DEF=$(BAD_DIR)/place.def CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt \
	  FLOW_SETTINGS=$(BAD_SETTINGS) $(FLOORPLAN_CHECK) > $(BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|floorplan check)" $(BAD_DIR)/check.log; \
	  if [ $$status -ne 1 ]; then echo "the check ended with $$status on the bad case, not 1"; exit 1; fi
	@missed=0; for item in $$(grep -v '^#' $(BAD_CASE)/expected_failures); do \
	  grep -q "^FAIL $$item:" $(BAD_DIR)/check.log || { echo "planted fault not found: $$item"; missed=1; }; \
	done; [ $$missed -eq 0 ] && echo "every planted fault was found"

# pictures of the placed and the final layout
$(BUILD_DIR)/reports/final_image.sum: $(FINAL_DEF) $(BUILD_DIR)/slice_sites.tsv flow/image.tcl FORCE
	$(input_sums)

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/reports/final_image.sum
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(abspath $@) SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui flow/image.tcl > $(BUILD_DIR)/logs/final_image.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/final_image.log; false)

.PHONY: final-image
final-image: $(BUILD_DIR)/reports/final.png

$(BUILD_DIR)/reports/place_image.sum: $(PLACED_DEF) $(BUILD_DIR)/slice_sites.tsv flow/image.tcl FORCE
	$(input_sums)

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/reports/place_image.sum
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui flow/image.tcl > $(BUILD_DIR)/logs/place_image.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/place_image.log; false)

.PHONY: place-image
place-image: $(BUILD_DIR)/reports/place.png
