{
  "top": "fprs",
  "files": [
    "rtl/fprs_pkg.sv",
    "rtl/fprs_class.sv",
    "rtl/fprs_sram_64x64.sv",
    "rtl/fprs_clock_gate.sv",
    "rtl/fprs_reset_sync.sv",
    "rtl/fprs_core_reset_seq.sv",
    "rtl/fprs_axi_reset_seq.sv",
    "rtl/fprs_axi_slave.sv",
    "rtl/fprs_regs.sv",
    "rtl/fprs_latency.sv",
    "rtl/fprs_dispatch.sv",
    "rtl/fprs_station.sv",
    "rtl/fprs_select.sv",
    "rtl/fprs_wakeup.sv",
    "rtl/fprs_capture.sv",
    "rtl/fprs_issue.sv",
    "rtl/fprs_payload.sv",
    "rtl/fprs_bypass.sv",
    "rtl/fprs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fprs_tb",
    "files": [
      "model/fprs_model.sv",
      "tb/fprs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=capture",
      "+test=insertion",
      "+test=latency",
      "+test=axi",
      "+test=directed",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=start +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fprs_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fprs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
