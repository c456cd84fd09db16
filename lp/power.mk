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
