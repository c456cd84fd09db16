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

.PHONY: metal-derive metal-layout
metal-derive: $(METAL_DERIVE)/edits.tsv

metal-layout: $(METAL_BUILT) $(METAL_DIR)/reports/changes.rpt

endif
