TIMER ?= sta
SIGNOFF_REPORT ?= build/signoff/fprs/report.json

# sign-off's setup and hold figures, from a timing run of its own where no whole
# sign-off run has left them for this layout
$(SIGNOFF_REPORT): $(FINAL_DEF) $(FUNC_SDC) constraints/fprs_shift.sdc
	signoff run signoff/fprs.toml --only slack --out $(@D)
CHECK_DIR = $(VIEWS_DIR)/check
HANDOFF_LIST = $(VIEWS_DIR)/MANIFEST

# slice script and its report on the routed layout
$(VIEWS_DIR)/slice_place.tcl: flow/slice_place.tcl
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fprs_slice.rpt: $(FINAL_DB) $(VIEWS_DIR)/fprs.spef $(BUILD_DIR)/slice_sites.tsv flow/slice_report.tcl
	@mkdir -p $(VIEW_LOGS)
	SLICE_DB=$(FINAL_DB) SLICE_SPEF=$(VIEWS_DIR)/fprs.spef SLICE_REPORT=$@ \
	  $(LAYOUT) flow/slice_report.tcl > $(VIEW_LOGS)/slice.log 2>&1 || (tail -20 $(VIEW_LOGS)/slice.log; false)
	@grep "^slice:" $(VIEW_LOGS)/slice.log

# scan chains in shift order, for the chip's test patterns
$(VIEWS_DIR)/fprs_scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(VIEW_FILES) $(VIEWS_DIR)/slice_place.tcl $(VIEWS_DIR)/fprs_slice.rpt $(VIEWS_DIR)/fprs_scan_chains.txt

$(HANDOFF_LIST): $(HANDOFF_FILES) FORCE
	@echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' modified')" > $@.new
	@cd $(VIEWS_DIR) && md5sum $(notdir $(HANDOFF_FILES)) >> $(notdir $@).new
	@mv $@.new $@
	@head -1 $@

# one session a check and corner. A session's log always ends in its exit
# status, so that one that stopped early still shows in the summary.
define check_session
	@mkdir -p $(@D)
	-@CHECK=$(1) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(@D) $(2) flow/check_views.tcl > $@.new 2>&1; echo "exit $$?" >> $@.new
	@mv $@.new $@
endef

$(CHECK_DIR)/lef.log: $(VIEWS_DIR)/fprs.lef $(FINAL_DB) $(FINAL_DEF) flow/check_views.tcl flow/pins.tcl flow/settings.tcl
	$(call check_session,lef,$(LAYOUT))

$(CHECK_DIR)/block_%.log: $(FINAL_DB) $(VIEWS_DIR)/fprs.spef $(FUNC_SDC) flow/check_views.tcl flow/timing.tcl
	$(call check_session,block,CORNER=$* VIEWS_WITHOUT_DRIVERS=1 $(LAYOUT))

$(CHECK_DIR)/liberty_%.log: $(VIEWS_DIR)/fprs_%.lib $(CHECK_DIR)/block_%.log flow/check_views.tcl
	$(call check_session,liberty,CORNER=$* $(TIMER) -no_splash -exit)

$(CHECK_DIR)/harness_%.log: $(VIEWS_DIR)/fprs_%.lib flow/check_views.tcl
	$(call check_session,harness,CORNER=$* $(TIMER) -no_splash -exit)

$(CHECK_DIR)/netlist_func_%.log: $(VIEWS_DIR)/fprs.v $(VIEWS_DIR)/fprs.spef $(VIEWS_DIR)/fprs_func.sdc $(MACRO_LIB) \
    $(SIGNOFF_REPORT) flow/check_views.tcl
	$(call check_session,netlist,MODE=func CORNER=$* SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(TIMER) -no_splash -exit)

$(CHECK_DIR)/netlist_shift_%.log: $(VIEWS_DIR)/fprs.v $(VIEWS_DIR)/fprs.spef $(VIEWS_DIR)/fprs_shift.sdc $(MACRO_LIB) \
    $(SIGNOFF_REPORT) flow/check_views.tcl
	$(call check_session,netlist,MODE=shift CORNER=$* SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(TIMER) -no_splash -exit)

CHECK_LOGS = $(addprefix $(CHECK_DIR)/,lef.log $(foreach corner,slow fast,block_$(corner).log liberty_$(corner).log \
  harness_$(corner).log netlist_func_$(corner).log netlist_shift_$(corner).log))

# every session's lines; a session with none, or one that failed without saying why, fails too
define check_summary
	@for log in $(1); do \
	  name=$$(basename $$log .log); \
	  grep -E '^(pass|FAIL) ' $$log || echo "FAIL $$name: no result"; \
	  grep -qx 'exit 0' $$log || grep -q '^FAIL ' $$log || echo "FAIL $$name: $$(tail -n 1 $$log)"; \
	done > $(2)
endef

.PHONY: handoff handoff-check handoff-check-bad
# a failed session's log is set aside, so that the next run times it again.
handoff-check: $(CHECK_LOGS)
	$(call check_summary,$^,$(CHECK_DIR)/check.rpt)
	@cat $(CHECK_DIR)/check.rpt
	@for log in $^; do grep -qx 'exit 0' $$log || mv $$log $$log.failed; done
	@! grep -q '^FAIL' $(CHECK_DIR)/check.rpt

handoff: $(HANDOFF_LIST) handoff-check

# the same check on damaged copies must fail, and name each damage.
BAD_VIEWS_CASE = tests/cases/views_bad
BAD_VIEWS_DIR = $(VIEWS_DIR)/bad

handoff-check-bad: $(VIEWS_DIR)/fprs.lef $(VIEWS_DIR)/fprs_keepout.rpt $(VIEWS_DIR)/fprs_slow.lib \
    $(CHECK_DIR)/block_slow.log $(BAD_VIEWS_CASE)/damage.py
	@mkdir -p $(BAD_VIEWS_DIR)/check
	python3 $(BAD_VIEWS_CASE)/damage.py $(VIEWS_DIR) $(BAD_VIEWS_DIR)
	cp $(CHECK_DIR)/block_slow.tsv $(BAD_VIEWS_DIR)/check/
	-@CHECK=lef VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_VIEWS_DIR)/check $(LAYOUT) flow/check_views.tcl \
	  > $(BAD_VIEWS_DIR)/check/lef.log 2>&1; echo "exit $$?" >> $(BAD_VIEWS_DIR)/check/lef.log
	-@CHECK=liberty CORNER=slow VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_VIEWS_DIR)/check $(TIMER) -no_splash -exit \
	  flow/check_views.tcl > $(BAD_VIEWS_DIR)/check/liberty_slow.log 2>&1; echo "exit $$?" >> $(BAD_VIEWS_DIR)/check/liberty_slow.log
	$(call check_summary,$(BAD_VIEWS_DIR)/check/lef.log $(BAD_VIEWS_DIR)/check/liberty_slow.log,$(BAD_VIEWS_DIR)/check/check.rpt)
	@cat $(BAD_VIEWS_DIR)/check/check.rpt
	@for log in lef liberty_slow; do \
	  grep -qx 'exit 1' $(BAD_VIEWS_DIR)/check/$$log.log || { echo "the $$log check did not end with 1 on the damaged views"; exit 1; }; \
	done
	@missed=0; while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  grep -qF -- "$$line" $(BAD_VIEWS_DIR)/check/check.rpt || { echo "damage not found: $$line"; missed=1; }; \
	done < $(BAD_VIEWS_CASE)/expected_failures; \
	[ $$missed -eq 0 ] && echo "every damage was found"
