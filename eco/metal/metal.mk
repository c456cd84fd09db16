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
