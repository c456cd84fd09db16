tb/sram/fakeregfile_64x64.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
rtl/fprs_pkg.sv
rtl/fprs_class.sv
rtl/fprs_sram_64x64.sv
rtl/fprs_clock_gate.sv
rtl/fprs_reset_sync.sv
rtl/fprs_core_reset_seq.sv
rtl/fprs_axi_reset_seq.sv
rtl/fprs_axi_slave.sv
rtl/fprs_regs.sv
rtl/fprs_latency.sv
rtl/fprs_dispatch.sv
rtl/fprs_station.sv
rtl/fprs_select.sv
rtl/fprs_wakeup.sv
rtl/fprs_capture.sv
rtl/fprs_issue.sv
rtl/fprs_payload.sv
rtl/fprs_bypass.sv
rtl/fprs.sv
tb/fprs_xcheck_tb.sv
