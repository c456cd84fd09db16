METAL_USED = $(METAL_DIR)/used_spares.tsv
METAL_START = $(SPARE_DIR)/final.def
METAL_BAD_CASE = tests/cases/metal_bad

# the spare check on a metal change against release 1.5 (1 the DEF, 2 the report)
define metal_spare_check
$(call spare_check,$(1),$(SPARE_DIR),$(METAL_DIR)/scan_chains.txt,$(2),--routed --used $(METAL_USED) --start $(METAL_START))
endef

# the floorplan and scan check runs in a folder of its own, with release 1.5's
# floorplan and the change's chain list
METAL_SCAN_DIR = $(METAL_DIR)/scan_check
METAL_SCAN_COPIES = $(METAL_SCAN_DIR)/floorplan.def $(METAL_SCAN_DIR)/scan_chains.txt
$(METAL_SCAN_DIR)/floorplan.def: $(SPARE_DIR)/floorplan.def
	@mkdir -p $(@D)
	cp $< $@

$(METAL_SCAN_DIR)/scan_chains.txt: $(METAL_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

METAL_SCAN_MAKE = $(MAKE) BUILD_DIR=$(METAL_SCAN_DIR) DESIGN_FILE=eco/metal/design.json MACRO_LIB=$(MACRO_LIB) \
  $(addprefix -o ,$(METAL_SCAN_COPIES)) -s floorplan-check SPARE_LIST=$(SPARE_DIR)/spares.tsv

METAL_CHECK_INPUTS = $(METAL_DIR)/final.def $(METAL_USED) $(METAL_DIR)/scan_chains.txt $(METAL_START) \
  $(SPARE_DIR)/clusters.tsv $(SPARE_DIR)/spares.tsv $(METAL_SCAN_COPIES) spare/check.py

.PHONY: metal-spare-check metal-spare-check-bad metal-gds-compare metal-gds-compare-bad
metal-spare-check: $(METAL_CHECK_INPUTS)
	@mkdir -p $(METAL_DIR)/reports
	@$(call metal_spare_check,$(METAL_DIR)/final.def,$(METAL_DIR)/reports/spare_check.rpt); \
	  status=$$?; grep -E "^(pass|FAIL) spare|^spare check" $(METAL_DIR)/reports/spare_check.log || tail -20 $(METAL_DIR)/reports/spare_check.log; \
	  exit $$status
	+$(METAL_SCAN_MAKE) CHECK_DEF=$(METAL_DIR)/final.def

# damaged copies of the change, each of which must fail with its line: the
# spare check must end with 1, and make, which ends with 2, must have failed
metal-spare-check-bad: $(METAL_CHECK_INPUTS) $(METAL_BAD_CASE)/damage.py $(METAL_BAD_CASE)/expected_failures
	@rm -rf $(METAL_DIR)/bad
	@mkdir -p $(METAL_DIR)/bad
	$(SPARE_PYTHON) $(METAL_BAD_CASE)/damage.py --def $(METAL_DIR)/final.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --used $(METAL_USED) --spares $(SPARE_DIR)/spares.tsv --output $(METAL_DIR)/bad \
	  > $(METAL_DIR)/bad/damage.log 2>&1 || (tail -20 $(METAL_DIR)/bad/damage.log; false)
	@grep "^damage:" $(METAL_DIR)/bad/damage.log
	@missed=0; while read -r case check line; do \
	  case "$$case" in ''|'#'*) continue;; esac; \
	  case $$check in \
	    spare) $(call metal_spare_check,$(METAL_DIR)/bad/$$case.def,$(METAL_DIR)/bad/$$case.rpt); status=$$?;; \
	    floorplan) $(METAL_SCAN_MAKE) CHECK_DEF=$(METAL_DIR)/bad/$$case.def > $(METAL_DIR)/bad/$$case.log 2>&1; \
	      status=$$(($$? > 0));; \
	    *) echo "no check $$check"; status=0;; \
	  esac; \
	  if [ $$status -ne 1 ] || ! grep -qF -- "$$line" $(METAL_DIR)/bad/$$case.log; then \
	    echo "damage not found: $$case ($$line)"; missed=1; \
	  else echo "$$case: $$line"; fi; \
	done < $(METAL_BAD_CASE)/expected_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"

# the masks of the change: release 1.6 against release 1.5, layer by layer
metal-gds-compare: $(SPARE_DIR)/final.gds $(METAL_DIR)/final.gds eco/metal/compare_gds.py
	@mkdir -p $(METAL_DIR)/reports
	@$(PYTHON_EXE) eco/metal/compare_gds.py $(SPARE_DIR)/final.gds $(METAL_DIR)/final.gds \
	  > $(METAL_DIR)/reports/gds_compare.log 2>&1; status=$$?; cat $(METAL_DIR)/reports/gds_compare.log; exit $$status

# the comparison must fail on a copy with one cell moved by a site, and on
# release 1.2, which has no spares, naming the layers of each
METAL_GDS_BAD = $(METAL_DIR)/gds_bad
metal-gds-compare-bad: $(METAL_DIR)/final.gds $(SPARE_DIR)/final.gds $(ECO_DIR)/final.gds eco/metal/compare_gds.py \
    $(METAL_BAD_CASE)/move_cell.py $(METAL_BAD_CASE)/expected_gds_failures
	@rm -rf $(METAL_GDS_BAD)
	@mkdir -p $(METAL_GDS_BAD)
	$(PYTHON_EXE) $(METAL_BAD_CASE)/move_cell.py $(METAL_DIR)/final.gds $(METAL_GDS_BAD)/moved_cell.gds \
	  --cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
	-$(PYTHON_EXE) eco/metal/compare_gds.py $(METAL_DIR)/final.gds $(METAL_GDS_BAD)/moved_cell.gds \
	  > $(METAL_GDS_BAD)/moved_cell.log 2>&1; echo "exit $$?" >> $(METAL_GDS_BAD)/moved_cell.log
	-$(PYTHON_EXE) eco/metal/compare_gds.py $(SPARE_DIR)/final.gds $(ECO_DIR)/final.gds \
	  > $(METAL_GDS_BAD)/release_1_2.log 2>&1; echo "exit $$?" >> $(METAL_GDS_BAD)/release_1_2.log
	@missed=0; while read -r case line; do \
	  case "$$case" in ''|'#'*) continue;; esac; \
	  if ! grep -qx 'exit 1' $(METAL_GDS_BAD)/$$case.log || ! grep -qF -- "$$line" $(METAL_GDS_BAD)/$$case.log; then \
	    echo "damage not found: $$case ($$line)"; missed=1; \
	  else echo "$$case: $$line"; fi; \
	done < $(METAL_BAD_CASE)/expected_gds_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"
