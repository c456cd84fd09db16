ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth/fprs.v
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
FROZEN_SOURCES := $(shell find rtl model tb -type f)

# a patched copy of the RTL, model and testbench; files that the patches leave
# alone keep their dates, so later stages see only what changed
define patched_sources
	rm -rf $(1)/src.new
	mkdir -p $(1)/src.new $(1)/src
	cp -r rtl model tb $(1)/src.new/
	for patch in $(2); do \
	  patch -d $(1)/src.new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete $(1)/src.new/ $(1)/src/ --exclude sources.sum --exclude '/fprs_xcheck.*'
	rm -rf $(1)/src.new
	cd $(1)/src && find rtl model tb -type f | sort | xargs md5sum > sources.sum.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_SRC)/sources.sum: $(ECO_PATCHES) $(FROZEN_SOURCES) FORCE
	$(call patched_sources,$(ECO_DIR),$(ECO_PATCHES))

.PHONY: eco-src
eco-src: $(ECO_SRC)/sources.sum

# the rules below belong to the release's folder; the ECO's own sub-makes leave them out
ifneq ($(BUILD_DIR),$(ECO_DIR))

# the changed registers' cones, on the layout's own nets where it has them
ECO_DERIVE_LOG = $(ECO_DIR)/logs/derive.log
$(ECO_DIR)/edits.sum: eco/derive.py $(BUILD_DIR)/final.v $(ECO_SYNTH) $(ECO_DIR)/changed_registers.txt FORCE
	$(input_sums)

$(ECO_DIR)/edits.tsv: $(ECO_DIR)/edits.sum
	@mkdir -p $(ECO_DIR)/logs
	python3 eco/derive.py --gate-old --layout $(BUILD_DIR)/final.v --patched $(ECO_SYNTH) \
	  --changed $(ECO_DIR)/changed_registers.txt --liberty $(SS_LIBERTY) --hold scan_en=0 \
	  --edits $@ --summary $(ECO_DIR)/derive.json > $(ECO_DERIVE_LOG) 2>&1 || (tail -20 $(ECO_DERIVE_LOG); false)
	@grep "^derive:" $(ECO_DERIVE_LOG)

# the ECO stage on release 1.1's final DEF, in a folder of its own
ECO_LAYOUT_INPUTS = eco/layout.tcl $(STAGE_COMMON) $(FINAL_DEF) $(ECO_DIR)/edits.tsv $(MACRO_LIB) $(BUILD_DIR)/slice_sites.tsv
$(ECO_DIR)/layout.sum: $(ECO_LAYOUT_INPUTS) FORCE
	$(input_sums)

ECO_FINAL = $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef)
$(ECO_FINAL) &: $(ECO_DIR)/layout.sum
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) FROZEN_DEF=$(FINAL_DEF) ECO_EDITS=$(ECO_DIR)/edits.tsv SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv \
	  SCAN_EN_FREE=1 PORT_HOLD_MARGIN=5 \
	  $(LAYOUT) eco/layout.tcl > $(ECO_DIR)/logs/layout.log 2>&1 || (tail -30 $(ECO_DIR)/logs/layout.log; false)
	@grep "^eco:" $(ECO_DIR)/logs/layout.log

# the floorplan, chains and slice sites are the release's
ECO_COPIES = floorplan.def scan_chains.txt slice_sites.tsv
$(ECO_DIR)/copies.sum: $(addprefix $(BUILD_DIR)/,$(ECO_COPIES)) FORCE
	$(input_sums)

$(addprefix $(ECO_DIR)/,$(ECO_COPIES)) &: $(ECO_DIR)/copies.sum
	cp $(addprefix $(BUILD_DIR)/,$(ECO_COPIES)) $(ECO_DIR)/

# what changed against the release, the router's neighbours included
$(ECO_DIR)/reports/changes.sum: eco/compare_def.py $(FINAL_DEF) $(ECO_DIR)/final.def FORCE
	$(input_sums)

$(ECO_DIR)/reports/changes.rpt: $(ECO_DIR)/reports/changes.sum
	python3 eco/compare_def.py $(FINAL_DEF) $(ECO_DIR)/final.def > $@
	@cat $@

# the flow's own rules run in the ECO's folder. The sub-make takes the ECO's
# layout and copies as old, so that the flow's stages never remake them, and
# judges the rest by its sums.
ECO_BUILT = $(ECO_FINAL) $(ECO_DIR)/final.gds $(ECO_SYNTH) $(addprefix $(ECO_DIR)/,$(ECO_COPIES))
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) DESIGN_FILE=eco/design.json MACRO_LIB=$(MACRO_LIB) \
  $(addprefix -o ,$(ECO_FINAL) $(addprefix $(ECO_DIR)/,$(ECO_COPIES)))

$(ECO_DIR)/final.gds $(ECO_DIR)/fprs.sources.toml: $(ECO_FINAL) FORCE
	+$(ECO_MAKE) $@

# the four-state check reads the patched copy
$(ECO_SRC)/fprs_xcheck.sum: tb/fprs_xcheck.f $(ECO_SRC)/sources.sum FORCE
	$(input_sums)

$(ECO_SRC)/fprs_xcheck.f: $(ECO_SRC)/fprs_xcheck.sum
	sed 's|^|$(ECO_SRC)/|' tb/fprs_xcheck.f > $@

.PHONY: eco-layout eco-checks eco-image
eco-layout: $(ECO_BUILT) $(ECO_DIR)/reports/changes.rpt

# the project's own checks on the ECO's layout and the patched RTL
eco-checks: eco-layout $(ECO_DIR)/fprs.sources.toml $(ECO_SRC)/fprs_xcheck.f
	status=0; \
	$(MAKE) eco-equiv || status=1; \
	$(ECO_MAKE) floorplan-check CHECK_DEF=$(ECO_DIR)/final.def || status=1; \
	$(ECO_MAKE) slice-check || status=1; \
	$(ECO_MAKE) check-vt || status=1; \
	$(ECO_MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(ECO_DIR)/scan || status=1; \
	$(MAKE) xcheck XCHECK_FILES=$(ECO_SRC)/fprs_xcheck.f XCHECK_DIR=$(ECO_DIR)/xcheck || status=1; \
	cmp -s $(ECO_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from the ECO's layout"; \
	exit $$status

# the hand-off is the ECO's, checked against its configuration's own timing
ECO_SIGNOFF_REPORT ?= build/signoff/handoff_eco/report.json
ECO_LAYOUT_START = started from release 1.1, $(FINAL_DEF) $$(md5sum < $(FINAL_DEF) | cut -d' ' -f1), by the ECO stage
ECO_HANDOFF = $(ECO_MAKE) SIGNOFF_CONFIG=signoff/fprs_eco.toml SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) \
  LAYOUT_START="$(ECO_LAYOUT_START)" $(if $(filter build/signoff/fprs_eco/%,$(ECO_SIGNOFF_REPORT)),-o $(ECO_SIGNOFF_REPORT))

.PHONY: eco-handoff eco-handoff-check-bad
eco-handoff: eco-layout
	+$(ECO_HANDOFF) block-handoff

eco-handoff-check-bad: eco-layout
	+$(ECO_HANDOFF) handoff-check-bad

eco-image: $(ECO_DIR)/reports/eco.png

$(ECO_DIR)/reports/eco_image.sum: $(ECO_DIR)/final.def $(ECO_DIR)/slice_sites.tsv $(ECO_DIR)/reports/changes.rpt eco/image.tcl FORCE
	$(input_sums)

$(ECO_DIR)/reports/eco.png $(ECO_DIR)/reports/eco_zoom.png &: $(ECO_DIR)/reports/eco_image.sum
	IMAGE_DEF=$(ECO_DIR)/final.def IMAGE_FILE=$(abspath $(ECO_DIR)/reports/eco.png) ZOOM_FILE=$(abspath $(ECO_DIR)/reports/eco_zoom.png) \
	  SLICE_SITES=$(ECO_DIR)/slice_sites.tsv ECO_CHANGES=$(ECO_DIR)/reports/changes.rpt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui eco/image.tcl > $(ECO_DIR)/logs/image.log 2>&1 || (tail -20 $(ECO_DIR)/logs/image.log; false)
	@grep "^image:" $(ECO_DIR)/logs/image.log

# the pictures of runs/
$(ECO_DIR)/reports/layout_eco.sum: $(ECO_DIR)/reports/eco_zoom.png FORCE
	$(input_sums)

runs/layout_eco.png: $(ECO_DIR)/reports/layout_eco.sum
	convert $(ECO_DIR)/reports/eco_zoom.png -resize 480x -colors 64 PNG8:$@

endif
