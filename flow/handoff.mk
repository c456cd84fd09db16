TIMER ?= sta
PYTHON_EXE ?= python3
SIGNOFF_REPORT ?= build/signoff/handoff/report.json
SIGNOFF_CONFIG ?= signoff/fprs.toml
VIEW_LIBRARY ?= fprs
export VIEW_LIBRARY

# the GDS merge and the views of flow.mk follow the content of their inputs by these sums
VIEW_SUMS = $(VIEWS_DIR)/sums

# GDS merge
$(BUILD_DIR)/gds.sum: $(FINAL_DEF) flow/gds_merge.py flow/settings.tcl FORCE
	$(input_sums)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sum

.PHONY: final-gds
final-gds: $(BUILD_DIR)/final.gds

# views of flow.mk
$(VIEW_SUMS)/abstract.sum: $(FINAL_DB) flow/views.tcl $(FLOW_COMMON) FORCE
	$(input_sums)

$(VIEW_SUMS)/parasitics.sum: $(FINAL_DEF) flow/views.tcl $(FLOW_COMMON) FORCE
	$(input_sums)

$(VIEW_SUMS)/timing.sum: $(VIEW_TIMING) FORCE
	$(input_sums)

$(VIEW_SUMS)/sdc_%.sum: $(ARRIVAL_DIR)/arrival_%_slow.tsv $(ARRIVAL_DIR)/arrival_%_fast.tsv flow/handoff_sdc.tcl $(VIEW_TIMING) FORCE
	$(input_sums)

$(VIEW_SUMS)/libraries.sum: flow/views.tcl flow/settings.tcl FORCE
	$(input_sums)

$(VIEW_SUMS)/fakeregfile.sum: $(MACRO_LIB) FORCE
	$(input_sums)

$(VIEW_SUMS)/netlist.sum: $(BUILD_DIR)/final.v FORCE
	$(input_sums)

$(VIEW_SUMS)/gds.sum: $(BUILD_DIR)/final.gds FORCE
	$(input_sums)

$(VIEWS_DIR)/fprs.lef $(VIEWS_DIR)/fprs_keepout.rpt: $(VIEW_SUMS)/abstract.sum
$(VIEWS_DIR)/fprs.spef: $(VIEW_SUMS)/parasitics.sum
$(foreach item,func_slow func_fast shift_slow shift_fast,$(VIEWS_DIR)/fprs_$(item).lib $(ARRIVAL_DIR)/arrival_$(item).tsv): \
    $(VIEW_SUMS)/timing.sum
$(VIEWS_DIR)/fprs_func.sdc: $(VIEW_SUMS)/sdc_func.sum
$(VIEWS_DIR)/fprs_shift.sdc: $(VIEW_SUMS)/sdc_shift.sum
$(VIEWS_DIR)/fprs_libraries.txt: $(VIEW_SUMS)/libraries.sum
$(VIEWS_DIR)/fakeregfile_64x64.lib: $(VIEW_SUMS)/fakeregfile.sum
$(VIEWS_DIR)/fprs.v: $(VIEW_SUMS)/netlist.sum
$(VIEWS_DIR)/fprs.gds: $(VIEW_SUMS)/gds.sum
.SECONDARY: $(VIEW_SUMS)/sdc_func.sum $(VIEW_SUMS)/sdc_shift.sum

# sign-off's setup and hold figures, from a timing run in a folder of its own,
# so that a whole sign-off run's report is never emptied by it. That run
# empties its folder, so the sum is kept with the views.
$(VIEW_SUMS)/slack.sum: $(FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(input_sums)

$(SIGNOFF_REPORT): $(VIEW_SUMS)/slack.sum
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(@D)

CHECK_DIR = $(VIEWS_DIR)/check
HANDOFF_LIST = $(VIEWS_DIR)/MANIFEST

# slice script and its report on the routed layout
$(VIEW_SUMS)/slice_place.sum: flow/slice_place.tcl FORCE
	$(input_sums)

$(VIEWS_DIR)/slice_place.tcl: $(VIEW_SUMS)/slice_place.sum
	@mkdir -p $(@D)
	cp flow/slice_place.tcl $@

$(VIEW_SUMS)/slice.sum: $(FINAL_DB) $(VIEWS_DIR)/fprs.spef $(BUILD_DIR)/slice_sites.tsv flow/slice_report.tcl FORCE
	$(input_sums)

$(VIEWS_DIR)/fprs_slice.rpt: $(VIEW_SUMS)/slice.sum
	@mkdir -p $(VIEW_LOGS)
	SLICE_DB=$(FINAL_DB) SLICE_SPEF=$(VIEWS_DIR)/fprs.spef SLICE_REPORT=$@ \
	  $(LAYOUT) flow/slice_report.tcl > $(VIEW_LOGS)/slice.log 2>&1 || (tail -20 $(VIEW_LOGS)/slice.log; false)
	@grep "^slice:" $(VIEW_LOGS)/slice.log

# scan chains in shift order, for the chip's test patterns
$(VIEW_SUMS)/scan_chains.sum: $(BUILD_DIR)/scan_chains.txt FORCE
	$(input_sums)

$(VIEWS_DIR)/fprs_scan_chains.txt: $(VIEW_SUMS)/scan_chains.sum
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/scan_chains.txt $@

HANDOFF_FILES = $(VIEW_FILES) $(VIEWS_DIR)/slice_place.tcl $(VIEWS_DIR)/fprs_slice.rpt $(VIEWS_DIR)/fprs_scan_chains.txt

$(HANDOFF_LIST): $(HANDOFF_FILES) FORCE
	@echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' modified')" > $@.new
	@echo "views $(VIEW_LIBRARY), cell fprs" >> $@.new
	@echo "layout $(FINAL_DEF) $$(md5sum < $(FINAL_DEF) | cut -d' ' -f1)" >> $@.new
	@$(if $(LAYOUT_START),echo "$(LAYOUT_START)" >> $@.new,true)
	@cd $(VIEWS_DIR) && md5sum $(notdir $(HANDOFF_FILES)) >> $(notdir $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@head -1 $@

# one session a check and corner. A session's log always ends in its exit
# status, so that one that stopped early still shows in the summary.
define check_session
	@mkdir -p $(@D)
	-@CHECK=$(1) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(@D) $(2) flow/check_views.tcl > $@.new 2>&1; echo "exit $$?" >> $@.new
	@mv $@.new $@
endef

$(CHECK_DIR)/lef.sum: $(VIEWS_DIR)/fprs.lef $(FINAL_DEF) flow/check_views.tcl flow/pins.tcl flow/settings.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/lef.log: $(CHECK_DIR)/lef.sum
	$(call check_session,lef,$(LAYOUT))

$(CHECK_DIR)/gds.sum: $(VIEWS_DIR)/fprs.gds $(VIEWS_DIR)/fprs.lef $(FINAL_DEF) flow/check_gds.py FORCE
	$(input_sums)

$(CHECK_DIR)/gds.log: $(CHECK_DIR)/gds.sum
	@mkdir -p $(@D)
	-@$(PYTHON_EXE) flow/check_gds.py $(VIEWS_DIR) $(FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new 2>&1; echo "exit $$?" >> $@.new
	@mv $@.new $@

# the routed block's own port timing, then its Liberty view and a harness of it, in each mode and corner
$(CHECK_DIR)/block_func_%.sum: $(FINAL_DB) $(VIEWS_DIR)/fprs.spef $(FUNC_SDC) flow/check_views.tcl flow/timing.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/block_shift_%.sum: $(FINAL_DB) $(VIEWS_DIR)/fprs.spef $(SHIFT_SDC) flow/check_views.tcl flow/timing.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/liberty_%.sum: $(VIEWS_DIR)/fprs_%.lib $(CHECK_DIR)/block_%.log flow/check_views.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/harness_%.sum: $(VIEWS_DIR)/fprs_%.lib flow/check_views.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/block_func_%.log: $(CHECK_DIR)/block_func_%.sum
	$(call check_session,block,MODE=func CORNER=$* VIEWS_WITHOUT_DRIVERS=1 $(LAYOUT))

$(CHECK_DIR)/block_shift_%.log: $(CHECK_DIR)/block_shift_%.sum
	$(call check_session,block,MODE=shift CORNER=$* VIEWS_WITHOUT_DRIVERS=1 SCAN_EN_FREE=1 $(LAYOUT))

$(CHECK_DIR)/liberty_%.log: $(CHECK_DIR)/liberty_%.sum
	$(call check_session,liberty,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(TIMER) -no_splash -exit)

$(CHECK_DIR)/harness_%.log: $(CHECK_DIR)/harness_%.sum
	$(call check_session,harness,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(TIMER) -no_splash -exit)

# the hand-off netlist, parasitics and plain constraints against sign-off's figures
NETLIST_CHECK_INPUTS = $(addprefix $(VIEWS_DIR)/,fprs.v fprs.spef fprs_libraries.txt fakeregfile_64x64.lib) \
  $(SIGNOFF_REPORT) flow/check_views.tcl

$(CHECK_DIR)/netlist_%.sum: $(NETLIST_CHECK_INPUTS) $(VIEWS_DIR)/fprs_func.sdc $(VIEWS_DIR)/fprs_shift.sdc FORCE
	$(input_sums)

$(CHECK_DIR)/netlist_%.log: $(CHECK_DIR)/netlist_%.sum
	$(call check_session,netlist,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(TIMER) -no_splash -exit)

MODE_CORNERS = func_slow func_fast shift_slow shift_fast
CHECK_LOGS = $(addprefix $(CHECK_DIR)/,lef.log gds.log \
  $(foreach item,$(MODE_CORNERS),block_$(item).log liberty_$(item).log harness_$(item).log netlist_$(item).log))
.SECONDARY: $(CHECK_LOGS:.log=.sum)

# every session's lines; a session with none, or one that failed without saying why, fails too
define check_summary
	@for log in $(1); do \
	  name=$$(basename $$log .log); \
	  grep -E '^(pass|FAIL) ' $$log || echo "FAIL $$name: no result"; \
	  grep -qx 'exit 0' $$log || grep -q '^FAIL ' $$log || echo "FAIL $$name: $$(tail -n 1 $$log)"; \
	done > $(2)
endef

.PHONY: block-handoff handoff-check handoff-check-bad
# a failed session's log is set aside, so that the next run times it again.
handoff-check: $(CHECK_LOGS)
	$(call check_summary,$^,$(CHECK_DIR)/check.rpt)
	@cat $(CHECK_DIR)/check.rpt
	@for log in $^; do grep -qx 'exit 0' $$log || mv $$log $$log.failed; done
	@! grep -q '^FAIL' $(CHECK_DIR)/check.rpt

block-handoff: $(HANDOFF_LIST) handoff-check

# the same checks on damaged copies must fail, and name each damage.
BAD_VIEWS_CASE = tests/cases/views_bad
BAD_VIEWS_DIR = $(VIEWS_DIR)/bad
BAD_CHECK_DIR = $(BAD_VIEWS_DIR)/check
BAD_CHECKS = lef liberty_func_slow netlist_func_slow gds

handoff-check-bad: $(VIEWS_DIR)/fprs.lef $(VIEWS_DIR)/fprs_keepout.rpt $(VIEWS_DIR)/fprs_func_slow.lib \
    $(VIEWS_DIR)/fprs_func.sdc $(VIEWS_DIR)/fprs.gds $(NETLIST_CHECK_INPUTS) $(CHECK_DIR)/block_func_slow.log \
    $(BAD_VIEWS_CASE)/damage.py $(BAD_VIEWS_CASE)/damage_gds.py flow/check_gds.py
	@rm -rf $(BAD_VIEWS_DIR)
	@mkdir -p $(BAD_CHECK_DIR) $(BAD_VIEWS_DIR)/gds
	python3 $(BAD_VIEWS_CASE)/damage.py $(VIEWS_DIR) $(BAD_VIEWS_DIR)
	python3 $(BAD_VIEWS_CASE)/damage_gds.py $(VIEWS_DIR) $(BAD_VIEWS_DIR)/gds
	cp $(CHECK_DIR)/block_func_slow.tsv $(BAD_CHECK_DIR)/
	cd $(BAD_VIEWS_DIR) && ln -sf ../fprs.v ../fprs.spef ../fprs_libraries.txt ../fakeregfile_64x64.lib .
	-@CHECK=lef VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_CHECK_DIR) $(LAYOUT) flow/check_views.tcl \
	  > $(BAD_CHECK_DIR)/lef.log 2>&1; echo "exit $$?" >> $(BAD_CHECK_DIR)/lef.log
	-@CHECK=liberty MODE=func CORNER=slow VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_CHECK_DIR) $(TIMER) -no_splash -exit \
	  flow/check_views.tcl > $(BAD_CHECK_DIR)/liberty_func_slow.log 2>&1; echo "exit $$?" >> $(BAD_CHECK_DIR)/liberty_func_slow.log
	-@CHECK=netlist MODE=func CORNER=slow VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_CHECK_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  $(TIMER) -no_splash -exit flow/check_views.tcl > $(BAD_CHECK_DIR)/netlist_func_slow.log 2>&1; \
	  echo "exit $$?" >> $(BAD_CHECK_DIR)/netlist_func_slow.log
	-@$(PYTHON_EXE) flow/check_gds.py $(BAD_VIEWS_DIR)/gds $(FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(BAD_CHECK_DIR)/gds.log 2>&1; echo "exit $$?" >> $(BAD_CHECK_DIR)/gds.log
	$(call check_summary,$(addprefix $(BAD_CHECK_DIR)/,$(addsuffix .log,$(BAD_CHECKS))),$(BAD_CHECK_DIR)/check.rpt)
	@cat $(BAD_CHECK_DIR)/check.rpt
	@for log in $(BAD_CHECKS); do \
	  grep -qx 'exit 1' $(BAD_CHECK_DIR)/$$log.log || { echo "the $$log check did not end with 1 on the damaged views"; exit 1; }; \
	done
	@missed=0; while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  grep -qF -- "$$line" $(BAD_CHECK_DIR)/check.rpt || { echo "damage not found: $$line"; missed=1; }; \
	done < $(BAD_VIEWS_CASE)/expected_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"
