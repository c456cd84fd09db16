BUILD_DIR = build/fprs
MACRO_LIB = $(BUILD_DIR)/lib/fakeregfile_64x64.lib
FINAL_DEF = $(BUILD_DIR)/final.def

include flow/flow.mk
include flow/handoff.mk
include tools/tools.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/contract.mk
include tests/proofs/proofs.mk
include eco/eco.mk
include tools/eco.mk
include spare/spare.mk
include eco/metal/metal.mk
include tools/metal.mk
include tools/spare.mk
include grade/grade.mk
include lp/lp.mk
include tools/lp.mk
include tools/power.mk
include lp/power.mk

.PHONY: all ci early check-vt signoff handoff clean
all: place

$(MACRO_LIB:.lib=.sum): signoff/macro_liberty.tcl FORCE
	$(input_sums)

$(MACRO_LIB): $(MACRO_LIB:.lib=.sum)
	mkdir -p $(@D)
	tclsh signoff/macro_liberty.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $@

# the test command of CI
ci:
	bash scripts/ci.sh

early: $(PLACED_DEF)
	signoff run signoff/fprs.toml --early $(PLACED_DEF)

check-vt: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) openroad -exit -no_init signoff/check_vt.tcl > $(BUILD_DIR)/check_vt.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL) vt" $(BUILD_DIR)/check_vt.log; exit $$status

$(BUILD_DIR)/fprs.sources.sum: $(FINAL_DEF) signoff/power_sources.tcl FORCE
	$(input_sums)

$(BUILD_DIR)/fprs.sources.toml: $(BUILD_DIR)/fprs.sources.sum
	LAYOUT_DEF=$(FINAL_DEF) SOURCES_FILE=$@ openroad -exit -no_init signoff/power_sources.tcl > $@.log 2>&1

# the project's own checks first, then the sign-off command on release 1.1's
# layout (SIGNOFF_FLAGS=--record renews runs/signoff.csv), then the same for
# the ECO of release 1.2, its spare cells, the change made with them, the 1.0 GHz grade and
# the clock-gated derivative,
# each followed by its hand-off views, checked against its whole run's
# figures, never timed again into its folder.
# there is one level, so there is no flat timing across a hierarchy to run.
# each step is a line of its own, because make -n runs every line that calls
# make, and a sign-off run sharing such a line would then run for real.
SIGNOFF_FAILED = $(BUILD_DIR)/signoff_failed.txt

# the proofs of the mutants run one task each beside the sign-off runs,
# because the longest of them takes most of an hour
PROOFS_LOG = $(BUILD_DIR)/proofs.log
PROOFS_STATUS = $(BUILD_DIR)/proofs_status.txt

signoff: $(FINAL_DEF) final-gds $(BUILD_DIR)/fprs.sources.toml eco-layout spare-layout metal-layout grade-layout lp-layout
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) floorplan-check CHECK_DEF=$(FINAL_DEF) || echo floorplan-check >> $(SIGNOFF_FAILED)
	$(MAKE) slice-check || echo slice-check >> $(SIGNOFF_FAILED)
	$(MAKE) check-vt || echo check-vt >> $(SIGNOFF_FAILED)
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/final.v || echo scan-shift >> $(SIGNOFF_FAILED)
	$(MAKE) xcheck || echo xcheck >> $(SIGNOFF_FAILED)
	$(MAKE) reset-sweep || echo reset-sweep >> $(SIGNOFF_FAILED)
	$(MAKE) contract-bad || echo contract-bad >> $(SIGNOFF_FAILED)
	rm -f $(PROOFS_STATUS)
	($(MAKE) --output-sync=target -k -j $(words $(PROVED_MUTANTS)) $(addprefix proof-mutant,$(PROVED_MUTANTS)) \
	  > $(PROOFS_LOG) 2>&1; echo $$? > $(PROOFS_STATUS)) &
	cmp -s $(BUILD_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from this layout"
	signoff run signoff/fprs.toml $(SIGNOFF_FLAGS) || echo signoff/fprs.toml >> $(SIGNOFF_FAILED)
	$(MAKE) eco-checks || echo eco-checks >> $(SIGNOFF_FAILED)
	signoff run signoff/fprs_eco.toml $(SIGNOFF_FLAGS) || echo signoff/fprs_eco.toml >> $(SIGNOFF_FAILED)
	$(MAKE) eco-handoff eco-handoff-check-bad ECO_SIGNOFF_REPORT=build/signoff/fprs_eco/report.json \
	  || echo eco-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) spare-checks || echo spare-checks >> $(SIGNOFF_FAILED)
	signoff run signoff/fprs_spare.toml $(SIGNOFF_FLAGS) || echo signoff/fprs_spare.toml >> $(SIGNOFF_FAILED)
	$(MAKE) spare-handoff spare-handoff-check-bad SPARE_SIGNOFF_REPORT=build/signoff/fprs_spare/report.json \
	  || echo spare-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) metal-checks || echo metal-checks >> $(SIGNOFF_FAILED)
	signoff run signoff/fprs_metal_eco.toml $(SIGNOFF_FLAGS) || echo signoff/fprs_metal_eco.toml >> $(SIGNOFF_FAILED)
	$(MAKE) metal-handoff metal-handoff-check-bad METAL_SIGNOFF_REPORT=build/signoff/fprs_metal_eco/report.json \
	  || echo metal-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) grade-checks || echo grade-checks >> $(SIGNOFF_FAILED)
	signoff run signoff/fprs_1ghz.toml $(SIGNOFF_FLAGS) || echo signoff/fprs_1ghz.toml >> $(SIGNOFF_FAILED)
	$(MAKE) grade-handoff grade-handoff-check-bad GRADE_SIGNOFF_REPORT=build/signoff/fprs_1ghz/report.json \
	  || echo grade-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) lp-checks || echo lp-checks >> $(SIGNOFF_FAILED)
	signoff run signoff/fprs_lp.toml $(SIGNOFF_FLAGS) || echo signoff/fprs_lp.toml >> $(SIGNOFF_FAILED)
	$(MAKE) lp-handoff lp-handoff-check-bad LP_SIGNOFF_REPORT=build/signoff/fprs_lp/report.json \
	  || echo lp-handoff >> $(SIGNOFF_FAILED)
	while [ ! -s $(PROOFS_STATUS) ]; do sleep 10; done
	cat $(PROOFS_LOG)
	[ "$$(cat $(PROOFS_STATUS))" = 0 ] || echo proofs >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# each grade's views in a folder of its own, checked against its own timing run
handoff: eco-handoff spare-handoff metal-handoff grade-handoff lp-handoff

clean:
	rm -rf $(BUILD_DIR)

# the small layout picture of the README and runs/
runs/layout.png: $(BUILD_DIR)/reports/final.png
	convert $< -resize 320x -colors 32 PNG8:$@
