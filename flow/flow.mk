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

# the layout leaves scan_en free, so that repairs also see the scan paths
export SCAN_EN_FREE = 1

FLOW_COMMON = flow/flow.mk flow/settings.tcl flow/libraries.tcl
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl $(SYNTH_NETLIST) $(MACRO_LIB)
PLACE_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/timing.tcl flow/scan_swap.tcl flow/slice_place.tcl \
  flow/scan_stitch.tcl flow/slice_report.tcl $(FUNC_SDC) $(BUILD_DIR)/floorplan.odb

# a stage reruns when the content of one of its inputs changes, not its time,
# because its sum file is rewritten only when the sums differ
define input_sums
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_stage
	@mkdir -p $(BUILD_DIR)/logs
	$(LAYOUT) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/logs/$(1).log; false)
	@grep -E "^(floorplan|pins|scan|slice|place):" $(BUILD_DIR)/logs/$(1).log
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

# displacement of the slice registers in any saved stage
SLICE_DB ?= $(BUILD_DIR)/place.odb
.PHONY: slice-report
slice-report: $(SLICE_DB) $(BUILD_DIR)/slice_sites.tsv
	SLICE_DB=$(SLICE_DB) $(LAYOUT) flow/slice_report.tcl

# floorplan and scan targets, on the placed layout
FLOORPLAN_CHECK = $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

.PHONY: floorplan-check
floorplan-check: $(BUILD_DIR)/floorplan.def $(PLACED_DEF) $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/reports
	@FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_DEF=$(PLACED_DEF) CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt \
	  FLOW_SETTINGS=flow/settings.tcl $(FLOORPLAN_CHECK) > $(BUILD_DIR)/reports/floorplan_check.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|floorplan check)" $(BUILD_DIR)/reports/floorplan_check.log \
	  || tail -20 $(BUILD_DIR)/reports/floorplan_check.log; exit $$status

# the same check must fail on a layout with planted faults, and name each of them
BAD_CASE = tests/cases/floorplan_bad
BAD_DIR = $(BUILD_DIR)/floorplan_bad

.PHONY: floorplan-check-bad
floorplan-check-bad: $(BUILD_DIR)/floorplan.def $(PLACED_DEF) $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(BAD_DIR)
	@FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_DEF=$(PLACED_DEF) BAD_DIR=$(BAD_DIR) \
	  $(OPENROAD) -no_splash -exit $(BAD_CASE)/plant_faults.tcl > $(BAD_DIR)/plant.log 2>&1 \
	  || (tail -20 $(BAD_DIR)/plant.log; false)
	@FLOORPLAN_DEF=$(BAD_DIR)/floorplan.def CHECK_DEF=$(BAD_DIR)/place.def CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt \
	  FLOW_SETTINGS=$(BAD_CASE)/settings.tcl $(FLOORPLAN_CHECK) > $(BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|floorplan check)" $(BAD_DIR)/check.log; \
	  if [ $$status -ne 1 ]; then echo "the check ended with $$status on the bad case, not 1"; exit 1; fi
	@missed=0; for item in $$(grep -v '^#' $(BAD_CASE)/expected_failures); do \
	  grep -q "^FAIL $$item:" $(BAD_DIR)/check.log || { echo "planted fault not found: $$item"; missed=1; }; \
	done; [ $$missed -eq 0 ] && echo "every planted fault was found"

# picture of the placed layout
$(BUILD_DIR)/reports/place.png: $(PLACED_DEF) $(BUILD_DIR)/slice_sites.tsv flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui flow/image.tcl > $(BUILD_DIR)/logs/place_image.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/place_image.log; false)

.PHONY: place-image
place-image: $(BUILD_DIR)/reports/place.png
