ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
FROZEN_SOURCES := $(shell find rtl model tb -type f)

# the patched copy of the RTL, model and testbench; files that the patches leave
# alone keep their dates, so later stages see only what changed
$(ECO_SRC)/sources.sum: $(ECO_PATCHES) $(FROZEN_SOURCES) FORCE
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r rtl model tb $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/src.new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/ --exclude sources.sum
	rm -rf $(ECO_DIR)/src.new
	cd $(ECO_SRC) && find rtl model tb -type f | sort | xargs md5sum > sources.sum.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-src
eco-src: $(ECO_SRC)/sources.sum
