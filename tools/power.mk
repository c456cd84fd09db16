POWER_SIM = poppy sim
POWER_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_OWN_MODELS = tb/cells/ICGx2_ASAP7_75t_L.sv tb/sram/fakeregfile_64x64.sv

# two states with every register at 0 at the start, as in the sign-off activity
# run, so that unknowns from unread SRAM words and unwritten registers are not
# counted as transitions
POWER_SIM_OPTIONS = --timescale 1ns/1ps -nospecify --threads 8 --build-threads 8 --two-state=0 --top fprs_tb

# the workload test on a netlist, dumped whole for the power report
# $(call workload_dump,NETLIST,SOURCES,FOLDER)
define workload_dump
	@mkdir -p $(3)
	@python3 scripts/scan_cell_models.py --netlist $(1) --kit $(POWER_KIT_MODELS) \
	  --own $(POWER_OWN_MODELS) --output $(3)/cells.v > $(3)/models.log 2>&1 || { cat $(3)/models.log; exit 1; }
	$(POWER_SIM) $(POWER_SIM_OPTIONS) $(3)/cells.v $(POWER_OWN_MODELS) $(1) \
	  $(2)/model/fprs_model.sv $(2)/tb/fprs_tb.sv +test=workload -vcd $(3)/workload.vcd > $(3)/workload.log 2>&1 \
	  || { tail -20 $(3)/workload.log; echo "FAIL power: the workload failed on $(1)"; exit 1; }
	@grep -q "^BENCH PASS" $(3)/workload.log || { tail -20 $(3)/workload.log; echo "FAIL power: no pass on $(1)"; exit 1; }
	@grep "^workload:" $(3)/workload.log
endef
