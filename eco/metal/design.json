{
  "top": "fprs",
  "files": [
    "build/fprs_metal_eco/src/rtl/fprs_pkg.sv",
    "build/fprs_metal_eco/src/rtl/fprs_class.sv",
    "build/fprs_metal_eco/src/rtl/fprs_sram_64x64.sv",
    "build/fprs_metal_eco/src/rtl/fprs_clock_gate.sv",
    "build/fprs_metal_eco/src/rtl/fprs_reset_sync.sv",
    "build/fprs_metal_eco/src/rtl/fprs_core_reset_seq.sv",
    "build/fprs_metal_eco/src/rtl/fprs_axi_reset_seq.sv",
    "build/fprs_metal_eco/src/rtl/fprs_axi_slave.sv",
    "build/fprs_metal_eco/src/rtl/fprs_regs.sv",
    "build/fprs_metal_eco/src/rtl/fprs_latency.sv",
    "build/fprs_metal_eco/src/rtl/fprs_dispatch.sv",
    "build/fprs_metal_eco/src/rtl/fprs_station.sv",
    "build/fprs_metal_eco/src/rtl/fprs_select.sv",
    "build/fprs_metal_eco/src/rtl/fprs_wakeup.sv",
    "build/fprs_metal_eco/src/rtl/fprs_capture.sv",
    "build/fprs_metal_eco/src/rtl/fprs_issue.sv",
    "build/fprs_metal_eco/src/rtl/fprs_payload.sv",
    "build/fprs_metal_eco/src/rtl/fprs_bypass.sv",
    "build/fprs_metal_eco/src/rtl/fprs.sv"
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
      "build/fprs_metal_eco/src/model/fprs_model.sv",
      "build/fprs_metal_eco/src/tb/fprs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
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
  "model": "build/fprs_metal_eco/src/model/fprs_model.sv",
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
