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

.PHONY: all ci early check-vt signoff clean
all: place

$(MACRO_LIB): signoff/macro_liberty.tcl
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

$(BUILD_DIR)/fprs.sources.toml: $(FINAL_DEF) signoff/power_sources.tcl
	LAYOUT_DEF=$(FINAL_DEF) SOURCES_FILE=$@ openroad -exit -no_init signoff/power_sources.tcl > $@.log 2>&1

# the project's own checks first, then the sign-off command on release 1.1's
# layout (SIGNOFF_FLAGS=--record renews runs/signoff.csv), then the same for
# the ECO of release 1.2 and the hand-off views of the ECO, checked against
# its whole run's figures, never timed again into its folder.
# there is one level, so there is no flat timing across a hierarchy to run.
signoff: $(FINAL_DEF) $(BUILD_DIR)/final.gds $(BUILD_DIR)/fprs.sources.toml eco-layout
	status=0; \
	$(MAKE) floorplan-check CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) slice-check || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) reset-sweep || status=1; \
	$(MAKE) contract-bad || status=1; \
	$(MAKE) proof-mutant98 || status=1; \
	cmp -s $(BUILD_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from this layout"; \
	signoff run signoff/fprs.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	signoff run signoff/fprs_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) handoff eco-handoff-check-bad ECO_SIGNOFF_REPORT=build/signoff/fprs_eco/report.json || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# the small layout picture of the README and runs/
runs/layout.png: $(BUILD_DIR)/reports/final.png
	convert $< -resize 320x -colors 32 PNG8:$@
