POWER_SIGNOFF_DIR ?= build/signoff/fprs_eco
POWER_SIGNOFF_RUN ?= r22
POWER_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
POWER_BANKS = python3 lp/power_banks.py --liberty $(POWER_LIBERTY)

# release 1.2's power by register bank, from the per-instance power and the
# workload activity of its sign-off run
POWER_TABLE = runs/power_release_1_2.tsv runs/power_release_1_2_groups.tsv

$(POWER_TABLE) &: lp/power_banks.py $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_SIGNOFF_DIR)/activity/activity.tcl
	@[ -f $(ECO_DIR)/final.v ] || { echo "FAIL power: $(ECO_DIR)/final.v not found"; exit 1; }
	$(POWER_BANKS) --netlist $(ECO_DIR)/final.v --power $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --run $(POWER_SIGNOFF_RUN) \
	  --output runs/power_release_1_2.tsv --groups runs/power_release_1_2_groups.tsv

.PHONY: power-table
power-table: $(POWER_TABLE)

# power of a layout before routing, from the layout tool's report on the
# workload simulated on its own netlist. The layout and its sources are read
# as they stand and never rebuilt from here, because their stages belong to
# the release's own targets.
# $(call placed_power,FOLDER,DATABASE,NETLIST,SDC,SOURCES,CLOCKS,RUN,STAGE)
define placed_power
.INTERMEDIATE: $(1)/workload.vcd
$(1)/workload.vcd: tools/power.mk scripts/scan_cell_models.py | $(8)
	@for file in $(2) $(3) $(5)/sources.sum; do \
	  [ -f $$$$file ] || { echo "FAIL power: $$$$file not found"; exit 1; }; \
	done
	$$(call workload_dump,$(3),$(5),$(1))

$(1)/typical.json $(1)/slow.json $(1)/instances.json $(1)/activity.tsv $(1)/netlist.v &: \
    $(1)/workload.vcd $(4) lp/placed_power.tcl
	POWER_DIR=$(1) POWER_DB=$(2) POWER_SDC=$(4) POWER_CLOCKS=$(6) POWER_VCD=$(1)/workload.vcd POWER_SPEF=$(POWER_SPEF) \
	  POWER_SCOPE=fprs_tb/dut MACRO_LIB=$(MACRO_LIB) $(LAYOUT) lp/placed_power.tcl > $(1)/power.log 2>&1 \
	  || (tail -20 $(1)/power.log; false)
	@grep -A10 "^Group" $(1)/power.log

$(1)/summary.tsv: $(1)/typical.json $(1)/slow.json lp/power_summary.py
	python3 lp/power_summary.py --typical $(1)/typical.json --slow $(1)/slow.json --netlist $(3) \
	  --run $(7) --output $$@

$(1)/banks.tsv $(1)/groups.tsv &: $(1)/instances.json $(1)/activity.tsv $(1)/netlist.v lp/power_banks.py
	$(POWER_BANKS) --netlist $(1)/netlist.v --power $(1)/instances.json --activity $(1)/activity.tsv --run $(7) \
	  --output $(1)/banks.tsv --groups $(1)/groups.tsv
endef

# release 1.2 on its routed layout, by default with the placement's estimate
# of the wires, as the derivative's placed figure is made; POWER_SPEF gives it
# extracted ones
POWER_SPEF ?=
$(eval $(call placed_power,$(ECO_DIR)/power,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.v,constraints/fprs_func.sdc,$(ECO_SRC),propagated,r22))

# the derivative's placed database has no clock tree yet, so it gets a trial
# tree; POWER_LP_CLOCKS=ideal leaves the tree out
POWER_LP_CLOCKS ?= trial
POWER_LP_RUN ?= r23a
$(eval $(call placed_power,$(LP_DIR)/power,$(LP_DIR)/place.odb,$(LP_DIR)/place.v,$(LP_FUNC_SDC),$(LP_SRC),$(POWER_LP_CLOCKS),$(POWER_LP_RUN),lp-place))

.PHONY: eco-power lp-power
eco-power: $(ECO_DIR)/power/summary.tsv $(ECO_DIR)/power/banks.tsv

lp-power: $(LP_DIR)/power/summary.tsv $(LP_DIR)/power/banks.tsv

# the derivative's placed figure and its table by bank, kept in runs/ under the run's name
POWER_LP_RECORD = $(addprefix runs/power_$(POWER_LP_RUN),_summary.tsv .tsv _groups.tsv)

runs/power_$(POWER_LP_RUN)_summary.tsv: $(LP_DIR)/power/summary.tsv
	cp $< $@

runs/power_$(POWER_LP_RUN).tsv: $(LP_DIR)/power/banks.tsv
	cp $< $@

runs/power_$(POWER_LP_RUN)_groups.tsv: $(LP_DIR)/power/groups.tsv
	cp $< $@

.PHONY: lp-power-record
lp-power-record: $(POWER_LP_RECORD)
