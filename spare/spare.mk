SPARE_DIR = build/fprs_spare
SPARE_START = $(ECO_DIR)/final.def
SPARE_PITCH = 10.0
SPARE_BOX = 4.0
SPARE_REACH = 12.0
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SPARE_PYTHON = $(OPENROAD) -python -exit

# the spare list goes with the views, for the chip's own changes to find the spares
SPARE_HANDOFF_LIST = $(SPARE_DIR)/handoff/fprs_spares.tsv
$(SPARE_HANDOFF_LIST): $(SPARE_DIR)/spares.tsv
	@mkdir -p $(@D)
	cp $< $@

# the rules below belong to the release's folder; the spare layout's own sub-makes leave them out
ifeq ($(BUILD_DIR),build/fprs)

# cluster points and sites, from the table and the free sites of a layout
# (1 the layout, 2 its slice sites, 3 the folder)
define spare_plan
	@mkdir -p $(3)/logs
	$(SPARE_PYTHON) spare/plan.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) --table spare/spares.tsv \
	  --settings flow/settings.tcl --slice-sites $(2) --pitch $(SPARE_PITCH) --box $(SPARE_BOX) \
	  --clusters $(3)/clusters.tsv --spares $(3)/spares.tsv > $(3)/logs/plan.log 2>&1 || (tail -20 $(3)/logs/plan.log; false)
	@grep "^plan:" $(3)/logs/plan.log
endef

# the spare check on a layout (1 the DEF, 2 the folder with its plan, 3 the
# chain list, 4 the report, 5 --routed or nothing)
define spare_check
	$(SPARE_PYTHON) spare/check.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) --table spare/spares.tsv \
	  --clusters $(2)/clusters.tsv --spares $(2)/spares.tsv --settings flow/settings.tcl --chains $(3) \
	  --pitch $(SPARE_PITCH) --reach $(SPARE_REACH) --report $(4) $(5) > $(4:.rpt=.log) 2>&1
endef

$(SPARE_DIR)/plan.sum: spare/plan.py spare/spares.tsv flow/settings.tcl $(SPARE_START) $(ECO_DIR)/slice_sites.tsv FORCE
	$(input_sums)

$(SPARE_DIR)/clusters.tsv $(SPARE_DIR)/spares.tsv &: $(SPARE_DIR)/plan.sum
	$(call spare_plan,$(SPARE_START),$(ECO_DIR)/slice_sites.tsv,$(SPARE_DIR))

# the spare stage on release 1.2's final DEF
SPARE_LAYOUT_INPUTS = spare/layout.tcl $(STAGE_COMMON) $(SPARE_START) $(SPARE_DIR)/spares.tsv $(MACRO_LIB)
$(SPARE_DIR)/layout.sum: $(SPARE_LAYOUT_INPUTS) FORCE
	$(input_sums)

SPARE_FINAL = $(addprefix $(SPARE_DIR)/,final.odb final.def final.v final.spef)
$(SPARE_FINAL) &: $(SPARE_DIR)/layout.sum
	@mkdir -p $(SPARE_DIR)/logs
	BUILD_DIR=$(SPARE_DIR) FROZEN_DEF=$(SPARE_START) SPARE_LIST=$(SPARE_DIR)/spares.tsv SPARE_ROUTE=1 \
	  SCAN_EN_FREE=1 PORT_HOLD_MARGIN=5 \
	  $(LAYOUT) spare/layout.tcl > $(SPARE_DIR)/logs/layout.log 2>&1 || (tail -30 $(SPARE_DIR)/logs/layout.log; false)
	@grep "^spare:" $(SPARE_DIR)/logs/layout.log

# the floorplan, chains and slice sites are release 1.2's
SPARE_COPIES = floorplan.def scan_chains.txt slice_sites.tsv
$(SPARE_DIR)/copies.sum: $(addprefix $(ECO_DIR)/,$(SPARE_COPIES)) FORCE
	$(input_sums)

$(addprefix $(SPARE_DIR)/,$(SPARE_COPIES)) &: $(SPARE_DIR)/copies.sum
	cp $(addprefix $(ECO_DIR)/,$(SPARE_COPIES)) $(SPARE_DIR)/

# what changed against release 1.2, the router's neighbours included
$(SPARE_DIR)/reports/changes.sum: eco/compare_def.py $(SPARE_START) $(SPARE_DIR)/final.def FORCE
	$(input_sums)

$(SPARE_DIR)/reports/changes.rpt: $(SPARE_DIR)/reports/changes.sum
	python3 eco/compare_def.py $(SPARE_START) $(SPARE_DIR)/final.def > $@
	@cat $@

# the flow's own rules in the spare layout's folder, its layout and copies taken as old
SPARE_BUILT = $(SPARE_FINAL) $(SPARE_DIR)/final.gds $(addprefix $(SPARE_DIR)/,$(SPARE_COPIES))
SPARE_MAKE = $(MAKE) BUILD_DIR=$(SPARE_DIR) DESIGN_FILE=eco/design.json MACRO_LIB=$(MACRO_LIB) \
  $(addprefix -o ,$(SPARE_FINAL) $(addprefix $(SPARE_DIR)/,$(SPARE_COPIES)))

$(SPARE_DIR)/final.gds $(SPARE_DIR)/fprs.sources.toml: $(SPARE_FINAL) FORCE
	+$(SPARE_MAKE) $@

.PHONY: spare-layout spare-check spare-check-bad spare-checks
spare-layout: $(SPARE_BUILT) $(SPARE_DIR)/reports/changes.rpt

spare-check: $(SPARE_FINAL) $(SPARE_DIR)/scan_chains.txt spare/check.py
	@$(call spare_check,$(SPARE_DIR)/final.def,$(SPARE_DIR),$(SPARE_DIR)/scan_chains.txt,$(SPARE_DIR)/reports/spare_check.rpt,--routed); \
	  status=$$?; grep -E "^(pass|FAIL) spare|^spare check" $(SPARE_DIR)/reports/spare_check.log || tail -20 $(SPARE_DIR)/reports/spare_check.log; \
	  exit $$status

# damaged copies of a spare layout, each of which must fail with its line
# (1 the DEF, 2 the folder with its plan, 3 the chain list, 4 the floorplan
# check's make call, 5 --routed or nothing). The spare check must end with 1,
# and make, which ends with 2, must have failed. The scan check also runs
# once on the copy as it stands without the spare list, and must fail there.
SPARE_BAD_CASE = tests/cases/spare_bad
define spare_check_bad
	@rm -rf $(2)/bad
	@mkdir -p $(2)/bad
	$(SPARE_PYTHON) $(SPARE_BAD_CASE)/damage.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) --spares $(2)/spares.tsv \
	  --output $(2)/bad > $(2)/bad/damage.log 2>&1 || (tail -20 $(2)/bad/damage.log; false)
	@missed=0; while read -r case check line; do \
	  case "$$case" in ''|'#'*) continue;; esac; \
	  case $$check in \
	    spare) $(call spare_check,$(2)/bad/$$case.def,$(2),$(3),$(2)/bad/$$case.rpt,$(5)); status=$$?;; \
	    floorplan) $(4) CHECK_DEF=$(2)/bad/$$case.def SPARE_LIST=$(2)/spares.tsv > $(2)/bad/$$case.log 2>&1; status=$$(($$? > 0));; \
	    *) $(4) CHECK_DEF=$(2)/bad/$$case.def SPARE_LIST= > $(2)/bad/$$case.log 2>&1; status=$$(($$? > 0));; \
	  esac; \
	  if [ $$status -ne 1 ] || ! grep -qF -- "$$line" $(2)/bad/$$case.log; then \
	    echo "damage not found: $$case ($$line)"; missed=1; \
	  else echo "$$case: $$line"; fi; \
	done < $(SPARE_BAD_CASE)/expected_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"
endef

spare-check-bad: $(SPARE_FINAL) $(SPARE_DIR)/scan_chains.txt spare/check.py $(SPARE_BAD_CASE)/damage.py \
    $(SPARE_BAD_CASE)/expected_failures
	$(call spare_check_bad,$(SPARE_DIR)/final.def,$(SPARE_DIR),$(SPARE_DIR)/scan_chains.txt,$(SPARE_MAKE) -s floorplan-check,--routed)

# the project's own checks of release 1.2 on the spare layout
spare-checks: spare-layout $(SPARE_DIR)/fprs.sources.toml $(ECO_SRC)/fprs_xcheck.f
	status=0; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) spare-check-bad || status=1; \
	$(MAKE) spare-equiv || status=1; \
	$(SPARE_MAKE) floorplan-check CHECK_DEF=$(SPARE_DIR)/final.def SPARE_LIST=$(SPARE_DIR)/spares.tsv || status=1; \
	$(SPARE_MAKE) slice-check || status=1; \
	$(SPARE_MAKE) check-vt || status=1; \
	$(SPARE_MAKE) scan-shift SCAN_NETLIST=$(SPARE_DIR)/final.v SCAN_DIR=$(SPARE_DIR)/scan || status=1; \
	$(MAKE) xcheck XCHECK_FILES=$(ECO_SRC)/fprs_xcheck.f XCHECK_DIR=$(SPARE_DIR)/xcheck || status=1; \
	cmp -s $(SPARE_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from the spare layout"; \
	exit $$status

# the hand-off of release 1.5, checked against its configuration's own timing,
# and its abstract against release 1.2's
SPARE_SIGNOFF_REPORT ?= build/signoff/handoff_spare/report.json
SPARE_LAYOUT_START = release 1.5, started from release 1.2, $(SPARE_START) $$(md5sum < $(SPARE_START) | cut -d' ' -f1), by the spare stage
SPARE_HANDOFF = $(SPARE_MAKE) SIGNOFF_CONFIG=signoff/fprs_spare.toml SIGNOFF_REPORT=$(SPARE_SIGNOFF_REPORT) \
  LAYOUT_START="$(SPARE_LAYOUT_START)" HANDOFF_EXTRA=$(SPARE_HANDOFF_LIST) \
  $(if $(filter build/signoff/fprs_spare/%,$(SPARE_SIGNOFF_REPORT)),-o $(SPARE_SIGNOFF_REPORT))

.PHONY: spare-handoff spare-handoff-check-bad spare-abstract spare-abstract-bad
spare-handoff: spare-layout
	+$(SPARE_HANDOFF) block-handoff
	$(MAKE) spare-abstract

spare-handoff-check-bad: spare-layout
	+$(SPARE_HANDOFF) handoff-check-bad
	$(MAKE) spare-abstract-bad

RELEASE_ABSTRACT = $(ECO_DIR)/handoff/fprs.lef
SPARE_ABSTRACT = $(SPARE_DIR)/handoff/fprs.lef
spare-abstract: spare/compare_abstract.py
	+$(ECO_MAKE) $(RELEASE_ABSTRACT)
	+$(SPARE_MAKE) $(SPARE_ABSTRACT)
	python3 spare/compare_abstract.py $(RELEASE_ABSTRACT) $(SPARE_ABSTRACT)

spare-abstract-bad: spare/compare_abstract.py $(SPARE_BAD_CASE)/damage_abstract.py $(SPARE_BAD_CASE)/expected_abstract_failures
	+$(ECO_MAKE) $(RELEASE_ABSTRACT)
	+$(SPARE_MAKE) $(SPARE_ABSTRACT)
	@mkdir -p $(SPARE_DIR)/handoff/bad
	python3 $(SPARE_BAD_CASE)/damage_abstract.py $(SPARE_ABSTRACT) $(SPARE_DIR)/handoff/bad/fprs.lef
	-python3 spare/compare_abstract.py $(RELEASE_ABSTRACT) $(SPARE_DIR)/handoff/bad/fprs.lef \
	  > $(SPARE_DIR)/handoff/bad/abstract.log; echo "exit $$?" >> $(SPARE_DIR)/handoff/bad/abstract.log
	@cat $(SPARE_DIR)/handoff/bad/abstract.log
	@grep -qx 'exit 1' $(SPARE_DIR)/handoff/bad/abstract.log || { echo "the comparison did not end with 1"; exit 1; }
	@missed=0; while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  grep -qF -- "$$line" $(SPARE_DIR)/handoff/bad/abstract.log || { echo "damage not found: $$line"; missed=1; }; \
	done < $(SPARE_BAD_CASE)/expected_abstract_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"

# leakage at the slow corner, from the layout's own power report
$(SPARE_DIR)/reports/leakage.sum: grade/leakage.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SPARE_DIR)/final.odb FORCE
	$(input_sums)

$(SPARE_DIR)/reports/leakage.rpt: $(SPARE_DIR)/reports/leakage.sum
	LEAKAGE_DB=$(SPARE_DIR)/final.odb LEAKAGE_REPORT=$@.new \
	  $(LAYOUT) grade/leakage.tcl > $(SPARE_DIR)/logs/leakage.log 2>&1 || (tail -20 $(SPARE_DIR)/logs/leakage.log; false)
	mv $@.new $@
	@grep "^leakage:" $(SPARE_DIR)/logs/leakage.log

.PHONY: spare-leakage spare-image
spare-leakage: spare-layout $(SPARE_DIR)/reports/leakage.rpt

# the spares over the whole die, and one cluster in the channel between the stacks
SPARE_ZOOM_CLUSTER = spare_r06_c04
spare-image: $(SPARE_DIR)/reports/spare.png

$(SPARE_DIR)/reports/spare_image.sum: spare/image.tcl $(SPARE_DIR)/final.def $(SPARE_DIR)/spares.tsv $(SPARE_DIR)/clusters.tsv \
    $(SPARE_DIR)/slice_sites.tsv FORCE
	$(input_sums)

$(SPARE_DIR)/reports/spare.png $(SPARE_DIR)/reports/spare_zoom.png &: $(SPARE_DIR)/reports/spare_image.sum
	IMAGE_DEF=$(SPARE_DIR)/final.def IMAGE_FILE=$(abspath $(SPARE_DIR)/reports/spare.png) \
	  ZOOM_FILE=$(abspath $(SPARE_DIR)/reports/spare_zoom.png) ZOOM_CLUSTER=$(SPARE_ZOOM_CLUSTER) \
	  SLICE_SITES=$(SPARE_DIR)/slice_sites.tsv SPARE_LIST=$(SPARE_DIR)/spares.tsv SPARE_CLUSTERS=$(SPARE_DIR)/clusters.tsv \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui spare/image.tcl > $(SPARE_DIR)/logs/image.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/logs/image.log; false)
	@grep "^image:" $(SPARE_DIR)/logs/image.log

# the pictures of runs/
$(SPARE_DIR)/reports/layout_spare.sum: $(SPARE_DIR)/reports/spare.png $(SPARE_DIR)/reports/spare_zoom.png FORCE
	$(input_sums)

runs/layout_spare.png runs/layout_spare_cluster.png &: $(SPARE_DIR)/reports/layout_spare.sum
	convert $(SPARE_DIR)/reports/spare.png -resize 480x -colors 64 PNG8:runs/layout_spare.png
	convert $(SPARE_DIR)/reports/spare_zoom.png -resize 480x -colors 64 PNG8:runs/layout_spare_cluster.png

# spares on the placed database of this folder, without routing, for CI
SPARE_PLACED_DIR = $(SPARE_DIR)/placed
$(SPARE_PLACED_DIR)/plan.sum: spare/plan.py spare/spares.tsv flow/settings.tcl $(PLACED_DEF) $(BUILD_DIR)/slice_sites.tsv FORCE
	$(input_sums)

$(SPARE_PLACED_DIR)/clusters.tsv $(SPARE_PLACED_DIR)/spares.tsv &: $(SPARE_PLACED_DIR)/plan.sum
	$(call spare_plan,$(PLACED_DEF),$(BUILD_DIR)/slice_sites.tsv,$(SPARE_PLACED_DIR))

$(SPARE_PLACED_DIR)/layout.sum: spare/layout.tcl $(STAGE_COMMON) $(PLACED_DEF) $(SPARE_PLACED_DIR)/spares.tsv $(MACRO_LIB) FORCE
	$(input_sums)

$(SPARE_PLACED_DIR)/final.def: $(SPARE_PLACED_DIR)/layout.sum
	BUILD_DIR=$(SPARE_PLACED_DIR) FROZEN_DEF=$(PLACED_DEF) SPARE_LIST=$(SPARE_PLACED_DIR)/spares.tsv SPARE_ROUTE=0 \
	  SCAN_EN_FREE=1 PORT_HOLD_MARGIN=5 \
	  $(LAYOUT) spare/layout.tcl > $(SPARE_PLACED_DIR)/logs/layout.log 2>&1 || (tail -30 $(SPARE_PLACED_DIR)/logs/layout.log; false)
	@grep "^spare:" $(SPARE_PLACED_DIR)/logs/layout.log

.PHONY: spare-placed-check spare-placed-check-bad
spare-placed-check: $(SPARE_PLACED_DIR)/final.def $(BUILD_DIR)/scan_chains.txt spare/check.py
	@$(call spare_check,$<,$(SPARE_PLACED_DIR),$(BUILD_DIR)/scan_chains.txt,$(SPARE_PLACED_DIR)/spare_check.rpt,); \
	  status=$$?; grep -E "^(pass|FAIL) spare|^spare check" $(SPARE_PLACED_DIR)/spare_check.log || tail -20 $(SPARE_PLACED_DIR)/spare_check.log; \
	  exit $$status
	$(MAKE) -s floorplan-check CHECK_DEF=$< SPARE_LIST=$(SPARE_PLACED_DIR)/spares.tsv

spare-placed-check-bad: $(SPARE_PLACED_DIR)/final.def $(BUILD_DIR)/scan_chains.txt spare/check.py $(SPARE_BAD_CASE)/damage.py \
    $(SPARE_BAD_CASE)/expected_failures
	$(call spare_check_bad,$<,$(SPARE_PLACED_DIR),$(BUILD_DIR)/scan_chains.txt,$(MAKE) -s floorplan-check,)

endif
