METAL_DIR = build/fprs_metal_eco
METAL_SRC = $(METAL_DIR)/src
METAL_SYNTH = $(METAL_DIR)/synth/fprs.v
METAL_PATCHES = $(ECO_PATCHES) $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)

# release 1.2's patched copy with the change of release 1.6 on top
$(METAL_SRC)/sources.sum: $(METAL_PATCHES) $(FROZEN_SOURCES) FORCE
	$(call patched_sources,$(METAL_DIR),$(METAL_PATCHES))

.PHONY: metal-src
metal-src: $(METAL_SRC)/sources.sum

# the rules below run from the top folder; the change's own sub-makes leave them out
ifneq ($(BUILD_DIR),$(METAL_DIR))

# the patched copy, synthesized by the frozen script
$(METAL_SYNTH): $(METAL_SRC)/sources.sum FORCE
	$(MAKE) BUILD_DIR=$(METAL_DIR) DESIGN_FILE=eco/metal/design.json synth

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH)

endif

# the rules below belong to the release's folder; the change's own sub-makes leave them out
ifeq ($(BUILD_DIR),build/fprs)

METAL_START = $(SPARE_DIR)/final.def
METAL_DERIVE = $(METAL_DIR)/derive
METAL_LOGS = $(METAL_DIR)/logs

# the new logic on the start layout's own nets, as a module to map onto the spare kinds
$(METAL_DERIVE)/derive.sum: eco/metal/derive.py eco/derive.py $(SPARE_DIR)/final.v $(METAL_SYNTH) \
    $(METAL_DIR)/changed_registers.txt FORCE
	$(input_sums)

$(METAL_DERIVE)/change.v $(METAL_DERIVE)/ports.tsv &: $(METAL_DERIVE)/derive.sum
	@mkdir -p $(METAL_LOGS)
	$(SPARE_PYTHON) eco/metal/derive.py --layout $(SPARE_DIR)/final.v --patched $(METAL_SYNTH) \
	  --changed $(METAL_DIR)/changed_registers.txt --added $(METAL_ADDED) --liberty $(SS_LIBERTY) --hold scan_en=0 \
	  --random u_regs.counter_q u_regs.count_pending_q --module $(METAL_DERIVE)/change.v --ports $(METAL_DERIVE)/ports.tsv \
	  --summary $(METAL_DERIVE)/derive.json > $(METAL_LOGS)/derive.log 2>&1 || (tail -20 $(METAL_LOGS)/derive.log; false)
	@grep "^derive:" $(METAL_LOGS)/derive.log

# each mapped cell on a free spare of its kind near what it connects, the flag's
# flop on a hop of a chain of 489, as the chains may differ by one flop at most.
# Without a buffer the hop out of the flop had 25.6 ps of hold at the fast
# corner, the least of the layout, so it takes a spare buffer.
METAL_HOLD_HOPS = out
$(METAL_DERIVE)/assign.sum: eco/metal/assign.py spare/spares.tsv $(METAL_START) $(SPARE_DIR)/spares.tsv \
    $(SPARE_DIR)/scan_chains.txt $(METAL_DERIVE)/mapped.v $(METAL_DERIVE)/ports.tsv FORCE
	$(input_sums)

$(METAL_DERIVE)/edits.tsv $(METAL_DIR)/used_spares.tsv $(METAL_DIR)/reports/assign.rpt &: $(METAL_DERIVE)/assign.sum
	@mkdir -p $(METAL_DIR)/reports
	$(SPARE_PYTHON) eco/metal/assign.py --def $(METAL_START) $(addprefix --lef ,$(SPARE_LEFS)) --table spare/spares.tsv \
	  --spares $(SPARE_DIR)/spares.tsv --chains $(SPARE_DIR)/scan_chains.txt --mapped $(METAL_DERIVE)/mapped.v \
	  --ports $(METAL_DERIVE)/ports.tsv --flag $(METAL_ADDED) --chain-length 489 --hold-hops $(METAL_HOLD_HOPS) --edits $(METAL_DERIVE)/edits.tsv \
	  --used $(METAL_DIR)/used_spares.tsv --report $(METAL_DIR)/reports/assign.rpt > $(METAL_LOGS)/assign.log 2>&1 \
	  || (tail -20 $(METAL_LOGS)/assign.log; false)
	@grep "^assign:" $(METAL_LOGS)/assign.log

# the stage on release 1.5's routed layout
METAL_ROLE = $$(awk -F'\t' '$$7 == "$(1)" {print $$1}' $(METAL_DIR)/used_spares.tsv)
METAL_LAYOUT_INPUTS = eco/metal/layout.tcl $(STAGE_COMMON) $(METAL_START) $(METAL_DERIVE)/edits.tsv $(METAL_DIR)/used_spares.tsv $(MACRO_LIB)
$(METAL_DIR)/layout.sum: $(METAL_LAYOUT_INPUTS) FORCE
	$(input_sums)

METAL_FINAL = $(addprefix $(METAL_DIR)/,final.odb final.def final.v final.spef)
$(METAL_FINAL) &: $(METAL_DIR)/layout.sum
	@mkdir -p $(METAL_LOGS)
	BUILD_DIR=$(METAL_DIR) FROZEN_DEF=$(METAL_START) METAL_EDITS=$(METAL_DERIVE)/edits.tsv METAL_FLOP=$(call METAL_ROLE,clock) \
	  METAL_READ="$(call METAL_ROLE,replaced)" \
	  SCAN_EN_FREE=1 PORT_HOLD_MARGIN=5 \
	  $(LAYOUT) eco/metal/layout.tcl > $(METAL_LOGS)/layout.log 2>&1 || (tail -30 $(METAL_LOGS)/layout.log; false)
	@grep "^metal:" $(METAL_LOGS)/layout.log

# the chains as the layout has them
$(METAL_DIR)/chains.sum: eco/metal/chains.py $(METAL_DIR)/final.def FORCE
	$(input_sums)

$(METAL_DIR)/scan_chains.txt: $(METAL_DIR)/chains.sum
	$(SPARE_PYTHON) eco/metal/chains.py --def $(METAL_DIR)/final.def $(addprefix --lef ,$(SPARE_LEFS)) --chains 16 \
	  --output $@ > $(METAL_LOGS)/chains.log 2>&1 || (tail -20 $(METAL_LOGS)/chains.log; false)
	@grep "^chains:" $(METAL_LOGS)/chains.log

# the floorplan, slice sites and spare list are release 1.5's
METAL_COPIES = floorplan.def slice_sites.tsv spares.tsv clusters.tsv
$(METAL_DIR)/copies.sum: $(addprefix $(SPARE_DIR)/,$(METAL_COPIES)) FORCE
	$(input_sums)

$(addprefix $(METAL_DIR)/,$(METAL_COPIES)) &: $(METAL_DIR)/copies.sum
	cp $(addprefix $(SPARE_DIR)/,$(METAL_COPIES)) $(METAL_DIR)/

# what changed against release 1.5, the router's neighbours included
$(METAL_DIR)/reports/changes.sum: eco/compare_def.py $(METAL_START) $(METAL_DIR)/final.def FORCE
	$(input_sums)

$(METAL_DIR)/reports/changes.rpt: $(METAL_DIR)/reports/changes.sum
	python3 eco/compare_def.py $(METAL_START) $(METAL_DIR)/final.def > $@
	@cat $@

# the flow's own rules in the change's folder, its layout and copies taken as old
METAL_BUILT = $(METAL_FINAL) $(METAL_DIR)/final.gds $(METAL_DIR)/scan_chains.txt $(addprefix $(METAL_DIR)/,$(METAL_COPIES))
METAL_MAKE = $(MAKE) BUILD_DIR=$(METAL_DIR) DESIGN_FILE=eco/metal/design.json MACRO_LIB=$(MACRO_LIB) \
  SYNTH_NETLIST=$(METAL_SYNTH) $(addprefix -o ,$(METAL_FINAL) $(METAL_DIR)/scan_chains.txt $(addprefix $(METAL_DIR)/,$(METAL_COPIES)))

$(METAL_DIR)/final.gds $(METAL_DIR)/fprs.sources.toml: $(METAL_FINAL) FORCE
	+$(METAL_MAKE) $@

# the four-state check reads the patched copy
$(METAL_SRC)/fprs_xcheck.sum: tb/fprs_xcheck.f $(METAL_SRC)/sources.sum FORCE
	$(input_sums)

$(METAL_SRC)/fprs_xcheck.f: $(METAL_SRC)/fprs_xcheck.sum
	sed 's|^|$(METAL_SRC)/|' tb/fprs_xcheck.f > $@

include eco/metal/checks.mk

.PHONY: metal-derive metal-layout metal-checks
metal-derive: $(METAL_DERIVE)/edits.tsv

metal-layout: $(METAL_BUILT) $(METAL_DIR)/reports/changes.rpt

# the project's own checks on release 1.6's layout and the patched copy; the
# spare check also runs the floorplan and scan check with the change's chains
metal-checks: metal-layout $(METAL_DIR)/fprs.sources.toml $(METAL_SRC)/fprs_xcheck.f
	status=0; \
	$(MAKE) metal-equiv || status=1; \
	$(MAKE) metal-spare-check || status=1; \
	$(MAKE) metal-spare-check-bad || status=1; \
	$(MAKE) metal-gds-compare || status=1; \
	$(MAKE) metal-gds-compare-bad || status=1; \
	$(METAL_MAKE) slice-check || status=1; \
	$(METAL_MAKE) check-vt || status=1; \
	$(METAL_MAKE) scan-shift SCAN_NETLIST=$(METAL_DIR)/final.v SCAN_DIR=$(METAL_DIR)/scan || status=1; \
	$(MAKE) xcheck XCHECK_FILES=$(METAL_SRC)/fprs_xcheck.f XCHECK_DIR=$(METAL_DIR)/xcheck || status=1; \
	cmp -s $(METAL_DIR)/fprs.sources.toml signoff/fprs.sources.toml \
	  || echo "signoff/fprs.sources.toml differs from the one built from release 1.6's layout"; \
	exit $$status

endif
ifeq ($(BUILD_DIR),build/fprs)

# release 1.5's spare list with the role of each spare that the change used
METAL_HANDOFF_LIST = $(METAL_DIR)/handoff/fprs_spares.tsv
$(METAL_HANDOFF_LIST): $(METAL_DIR)/spares.tsv $(METAL_DIR)/used_spares.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR == FNR { if (FNR > 1 && $$2 != "-") used[$$1] = $$7; next } \
	  FNR == 1 { print $$0, "used"; next } { print $$0, ($$1 in used) ? used[$$1] : "-" }' \
	  $(METAL_DIR)/used_spares.tsv $(METAL_DIR)/spares.tsv > $@

# the hand-off of release 1.6, checked against its configuration's own timing,
# and its abstract against release 1.2's
METAL_SIGNOFF_REPORT ?= build/signoff/handoff_metal_eco/report.json
METAL_LAYOUT_START = release 1.6, started from release 1.5, $(METAL_START) $$(md5sum < $(METAL_START) | cut -d' ' -f1), by the metal-only stage
METAL_HANDOFF = $(METAL_MAKE) SIGNOFF_CONFIG=signoff/fprs_metal_eco.toml SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT) \
  LAYOUT_START="$(METAL_LAYOUT_START)" HANDOFF_EXTRA=$(METAL_HANDOFF_LIST) \
  $(if $(filter build/signoff/fprs_metal_eco/%,$(METAL_SIGNOFF_REPORT)),-o $(METAL_SIGNOFF_REPORT))

.PHONY: metal-handoff metal-handoff-check-bad metal-abstract
metal-handoff: metal-layout $(METAL_HANDOFF_LIST)
	+$(METAL_HANDOFF) block-handoff
	$(MAKE) metal-abstract

metal-handoff-check-bad: metal-layout $(METAL_HANDOFF_LIST)
	+$(METAL_HANDOFF) handoff-check-bad

METAL_ABSTRACT = $(METAL_DIR)/handoff/fprs.lef
metal-abstract: spare/compare_abstract.py
	+$(ECO_MAKE) $(RELEASE_ABSTRACT)
	+$(METAL_MAKE) $(METAL_ABSTRACT)
	python3 spare/compare_abstract.py $(RELEASE_ABSTRACT) $(METAL_ABSTRACT)
	cmp $(RELEASE_ABSTRACT) $(METAL_ABSTRACT) && echo "abstract: release 1.6's LEF is release 1.2's byte for byte"

# leakage at the slow corner, from the layout's own power report
$(METAL_DIR)/reports/leakage.sum: grade/leakage.tcl $(FLOW_COMMON) $(FUNC_SDC) $(METAL_DIR)/final.odb FORCE
	$(input_sums)

$(METAL_DIR)/reports/leakage.rpt: $(METAL_DIR)/reports/leakage.sum
	LEAKAGE_DB=$(METAL_DIR)/final.odb LEAKAGE_REPORT=$@.new \
	  $(LAYOUT) grade/leakage.tcl > $(METAL_LOGS)/leakage.log 2>&1 || (tail -20 $(METAL_LOGS)/leakage.log; false)
	mv $@.new $@
	@grep "^leakage:" $(METAL_LOGS)/leakage.log

.PHONY: metal-leakage metal-image
metal-leakage: metal-layout $(METAL_DIR)/reports/leakage.rpt

# the spares over the whole die, the used ones marked, and the clusters that they came from
metal-image: $(METAL_DIR)/reports/metal.png

$(METAL_DIR)/reports/metal_image.sum: eco/metal/image.tcl $(METAL_DIR)/final.def $(METAL_DIR)/spares.tsv \
    $(METAL_DIR)/used_spares.tsv $(METAL_DIR)/clusters.tsv FORCE
	$(input_sums)

$(METAL_DIR)/reports/metal.png $(METAL_DIR)/reports/metal_zoom.png &: $(METAL_DIR)/reports/metal_image.sum
	IMAGE_DEF=$(METAL_DIR)/final.def IMAGE_FILE=$(abspath $(METAL_DIR)/reports/metal.png) \
	  ZOOM_FILE=$(abspath $(METAL_DIR)/reports/metal_zoom.png) SPARE_LIST=$(METAL_DIR)/spares.tsv \
	  USED_LIST=$(METAL_DIR)/used_spares.tsv SPARE_CLUSTERS=$(METAL_DIR)/clusters.tsv \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui eco/metal/image.tcl > $(METAL_LOGS)/image.log 2>&1 \
	  || (tail -20 $(METAL_LOGS)/image.log; false)
	@grep "^image:" $(METAL_LOGS)/image.log

# the pictures of runs/
$(METAL_DIR)/reports/layout_metal.sum: $(METAL_DIR)/reports/metal.png $(METAL_DIR)/reports/metal_zoom.png FORCE
	$(input_sums)

runs/layout_metal.png runs/layout_metal_zoom.png &: $(METAL_DIR)/reports/layout_metal.sum
	convert $(METAL_DIR)/reports/metal.png -resize 480x -colors 64 PNG8:runs/layout_metal.png
	convert $(METAL_DIR)/reports/metal_zoom.png -resize 480x -colors 64 PNG8:runs/layout_metal_zoom.png

endif
