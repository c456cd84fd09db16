TIMER ?= sta
PYTHON_EXE ?= python3
SIGNOFF_REPORT ?= build/signoff/handoff/report.json
SIGNOFF_CONFIG ?= signoff/fprs.toml
VIEW_LIBRARY ?= fprs
VIEW_CELL ?= fprs
export VIEW_LIBRARY VIEW_CELL

# every view and its file are named after the cell, which a derivative of
# another footprint renames from the RTL's fprs
VIEW_PREFIX = $(VIEWS_DIR)/$(VIEW_CELL)
VIEW_RENAMED = $(filter-out fprs,$(VIEW_CELL))
HANDOFF_VIEWS = $(patsubst $(VIEWS_DIR)/fprs%,$(VIEW_PREFIX)%,$(VIEW_FILES))
VIEW_TIMING := $(patsubst $(VIEWS_DIR)/fprs.spef,$(VIEW_PREFIX).spef,$(VIEW_TIMING))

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

$(VIEW_SUMS)/netlist.sum: $(BUILD_DIR)/final.v $(if $(VIEW_RENAMED),flow/views.tcl) FORCE
	$(input_sums)

$(VIEW_SUMS)/gds.sum: $(BUILD_DIR)/final.gds $(if $(VIEW_RENAMED),flow/gds_rename.py) FORCE
	$(input_sums)

$(VIEW_PREFIX).lef $(VIEW_PREFIX)_keepout.rpt: $(VIEW_SUMS)/abstract.sum
$(VIEW_PREFIX).spef: $(VIEW_SUMS)/parasitics.sum
$(foreach item,func_slow func_fast shift_slow shift_fast,$(VIEW_PREFIX)_$(item).lib $(ARRIVAL_DIR)/arrival_$(item).tsv): \
    $(VIEW_SUMS)/timing.sum
$(VIEW_PREFIX)_func.sdc: $(VIEW_SUMS)/sdc_func.sum
$(VIEW_PREFIX)_shift.sdc: $(VIEW_SUMS)/sdc_shift.sum
$(VIEW_PREFIX)_libraries.txt: $(VIEW_SUMS)/libraries.sum
$(VIEWS_DIR)/fakeregfile_64x64.lib: $(VIEW_SUMS)/fakeregfile.sum
$(VIEW_PREFIX).v: $(VIEW_SUMS)/netlist.sum
$(VIEW_PREFIX).gds: $(VIEW_SUMS)/gds.sum
.SECONDARY: $(VIEW_SUMS)/sdc_func.sum $(VIEW_SUMS)/sdc_shift.sum

# views of a renamed cell, made as flow.mk makes the views of fprs. The
# netlist's module and the GDS top cell are renamed on their copies; the
# layout's own files keep fprs for sign-off.
ifneq ($(VIEW_RENAMED),)
$(VIEW_PREFIX).lef $(VIEW_PREFIX)_keepout.rpt &:
	$(call view_session,abstract,abstract,$(LAYOUT))

$(VIEW_PREFIX).spef:
	$(call view_session,parasitics,parasitics,$(OPENROAD) -no_splash -threads 1 -exit)

$(VIEW_PREFIX)_func_%.lib:
	$(call view_session,liberty,func_$*,MODE=func CORNER=$* VIEWS_WITHOUT_DRIVERS=1 $(LAYOUT))

$(VIEW_PREFIX)_shift_%.lib:
	$(call view_session,liberty,shift_$*,MODE=shift CORNER=$* VIEWS_WITHOUT_DRIVERS=1 SCAN_EN_FREE=1 $(LAYOUT))

$(VIEW_PREFIX)_%.sdc:
	$(call view_session,sdc,sdc_$*,MODE=$* ARRIVAL_DIR=$(ARRIVAL_DIR) $(LAYOUT))

$(VIEW_PREFIX)_libraries.txt:
	$(call view_session,libraries,libraries,tclsh)

$(VIEW_PREFIX).v:
	$(call view_session,netlist,netlist,tclsh)

$(VIEW_PREFIX).gds:
	@mkdir -p $(VIEW_LOGS)
	$(PYTHON_EXE) flow/gds_rename.py $(BUILD_DIR)/final.gds $@ fprs $(VIEW_CELL) > $(VIEW_LOGS)/gds.log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/gds.log; false)
	@grep "^gds:" $(VIEW_LOGS)/gds.log
endif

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

$(VIEW_SUMS)/slice.sum: $(FINAL_DB) $(VIEW_PREFIX).spef $(BUILD_DIR)/slice_sites.tsv flow/slice_report.tcl FORCE
	$(input_sums)

$(VIEW_PREFIX)_slice.rpt: $(VIEW_SUMS)/slice.sum
	@mkdir -p $(VIEW_LOGS)
	SLICE_DB=$(FINAL_DB) SLICE_SPEF=$(VIEW_PREFIX).spef SLICE_REPORT=$@ \
	  $(LAYOUT) flow/slice_report.tcl > $(VIEW_LOGS)/slice.log 2>&1 || (tail -20 $(VIEW_LOGS)/slice.log; false)
	@grep "^slice:" $(VIEW_LOGS)/slice.log

# scan chains in shift order, for the chip's test patterns
$(VIEW_SUMS)/scan_chains.sum: $(BUILD_DIR)/scan_chains.txt FORCE
	$(input_sums)

$(VIEW_PREFIX)_scan_chains.txt: $(VIEW_SUMS)/scan_chains.sum
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/scan_chains.txt $@

# files that a release adds to its hand-off, such as a spare list
HANDOFF_EXTRA ?=
HANDOFF_FILES = $(HANDOFF_VIEWS) $(VIEWS_DIR)/slice_place.tcl $(VIEW_PREFIX)_slice.rpt $(VIEW_PREFIX)_scan_chains.txt \
  $(HANDOFF_EXTRA)

$(HANDOFF_LIST): $(HANDOFF_FILES) FORCE
	@echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' modified')" > $@.new
	@echo "views $(VIEW_LIBRARY), cell $(VIEW_CELL)" >> $@.new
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

$(CHECK_DIR)/lef.sum: $(VIEW_PREFIX).lef $(FINAL_DEF) flow/check_views.tcl flow/pins.tcl flow/settings.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/lef.log: $(CHECK_DIR)/lef.sum
	$(call check_session,lef,$(LAYOUT))

$(CHECK_DIR)/gds.sum: $(VIEW_PREFIX).gds $(VIEW_PREFIX).lef $(FINAL_DEF) flow/check_gds.py FORCE
	$(input_sums)

$(CHECK_DIR)/gds.log: $(CHECK_DIR)/gds.sum
	@mkdir -p $(@D)
	-@$(PYTHON_EXE) flow/check_gds.py $(VIEWS_DIR) $(FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt $(VIEW_CELL) \
	  > $@.new 2>&1; echo "exit $$?" >> $@.new
	@mv $@.new $@

# the routed block's own port timing, then its Liberty view and a harness of it, in each mode and corner
$(CHECK_DIR)/block_func_%.sum: $(FINAL_DB) $(VIEW_PREFIX).spef $(FUNC_SDC) flow/check_views.tcl flow/timing.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/block_shift_%.sum: $(FINAL_DB) $(VIEW_PREFIX).spef $(SHIFT_SDC) flow/check_views.tcl flow/timing.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/liberty_%.sum: $(VIEW_PREFIX)_%.lib $(CHECK_DIR)/block_%.log flow/check_views.tcl FORCE
	$(input_sums)

$(CHECK_DIR)/harness_%.sum: $(VIEW_PREFIX)_%.lib flow/check_views.tcl FORCE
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
# and the endpoints that its timing run lists
NETLIST_VIEWS = $(addprefix $(VIEW_PREFIX),.v .spef _libraries.txt) $(VIEWS_DIR)/fakeregfile_64x64.lib
NETLIST_CHECK_INPUTS = $(NETLIST_VIEWS) $(SIGNOFF_REPORT) flow/check_views.tcl

$(CHECK_DIR)/netlist_%.sum: $(NETLIST_CHECK_INPUTS) $(VIEW_PREFIX)_func.sdc $(VIEW_PREFIX)_shift.sdc FORCE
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

# the checks named in the fourth argument on one damaged folder, each of which
# must end with 1, and the lines that they must print
define bad_sessions
	cp $(CHECK_DIR)/block_func_slow.tsv $(1)/check/
	-@CHECK=lef VIEWS_DIR=$(1) CHECK_DIR=$(1)/check $(LAYOUT) flow/check_views.tcl \
	  > $(1)/check/lef.log 2>&1; echo "exit $$?" >> $(1)/check/lef.log
	-@CHECK=liberty MODE=func CORNER=slow VIEWS_DIR=$(1) CHECK_DIR=$(1)/check $(TIMER) -no_splash -exit \
	  flow/check_views.tcl > $(1)/check/liberty_func_slow.log 2>&1; echo "exit $$?" >> $(1)/check/liberty_func_slow.log
	-@CHECK=netlist MODE=func CORNER=slow VIEWS_DIR=$(1) CHECK_DIR=$(1)/check SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  $(TIMER) -no_splash -exit flow/check_views.tcl > $(1)/check/netlist_func_slow.log 2>&1; \
	  echo "exit $$?" >> $(1)/check/netlist_func_slow.log
	$(if $(filter netlist_shift_fast,$(4)),-@CHECK=netlist MODE=shift CORNER=fast VIEWS_DIR=$(1) CHECK_DIR=$(1)/check \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(TIMER) -no_splash -exit flow/check_views.tcl > $(1)/check/netlist_shift_fast.log 2>&1; \
	  echo "exit $$?" >> $(1)/check/netlist_shift_fast.log)
	-@$(PYTHON_EXE) flow/check_gds.py $(1)/gds $(FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt $(VIEW_CELL) \
	  > $(1)/check/gds.log 2>&1; echo "exit $$?" >> $(1)/check/gds.log
	$(call check_summary,$(addprefix $(1)/check/,$(addsuffix .log,$(4))),$(1)/check/check.rpt)
	@cat $(1)/check/check.rpt
	@for log in $(4); do \
	  grep -qx 'exit 1' $(1)/check/$$log.log || { echo "the $$log check did not end with 1 on $(2)"; exit 1; }; \
	done
	@missed=0; while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  grep -qF -- "$$line" $(1)/check/check.rpt || { echo "damage not found: $$line"; missed=1; }; \
	done < $(3); \
	[ $$missed -eq 0 ] && echo "every damage was found"
endef

# a renamed cell's views are also copied with each view's name set back to
# fprs, or with a second cell fprs beside it, and every other check on them passes
BAD_NAMES_DIR = $(BAD_VIEWS_DIR)/names

handoff-check-bad: $(addprefix $(VIEW_PREFIX),.lef _keepout.rpt _func_slow.lib _func.sdc _shift.sdc .gds) \
    $(NETLIST_CHECK_INPUTS) $(CHECK_DIR)/block_func_slow.log \
    $(BAD_VIEWS_CASE)/damage.py $(BAD_VIEWS_CASE)/damage_gds.py flow/check_gds.py \
    $(if $(VIEW_RENAMED),$(BAD_VIEWS_CASE)/damage_names.py $(BAD_VIEWS_CASE)/expected_name_failures)
	@rm -rf $(BAD_VIEWS_DIR)
	@mkdir -p $(BAD_CHECK_DIR) $(BAD_VIEWS_DIR)/gds
	python3 $(BAD_VIEWS_CASE)/damage.py $(VIEWS_DIR) $(BAD_VIEWS_DIR) $(VIEW_CELL)
	python3 $(BAD_VIEWS_CASE)/damage_gds.py $(VIEWS_DIR) $(BAD_VIEWS_DIR)/gds $(VIEW_CELL)
	cd $(BAD_VIEWS_DIR) && ln -sf $(addprefix ../,$(notdir $(NETLIST_VIEWS))) .
	$(call bad_sessions,$(BAD_VIEWS_DIR),the damaged views,$(BAD_VIEWS_CASE)/expected_failures,$(BAD_CHECKS) netlist_shift_fast)
ifneq ($(VIEW_RENAMED),)
	@mkdir -p $(BAD_NAMES_DIR)/check $(BAD_NAMES_DIR)/gds
	python3 $(BAD_VIEWS_CASE)/damage_names.py $(VIEWS_DIR) $(BAD_NAMES_DIR) $(VIEW_CELL)
	cd $(BAD_NAMES_DIR) && ln -sf ../../$(VIEW_CELL)_libraries.txt ../../fakeregfile_64x64.lib .
	$(call bad_sessions,$(BAD_NAMES_DIR),the renamed copies,$(BAD_VIEWS_CASE)/expected_name_failures,$(BAD_CHECKS))
endif
