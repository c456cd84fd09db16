r07: sign-off pass
==================

``make signoff`` ran on commit ea68958 from an empty build folder: the block
was rebuilt from synthesis to the GDS and the hand-off views, the project's
own checks ran, and the sign-off command ran on the result. Its last line::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels

The three checks not applicable are frozen (no ECO is declared against a
frozen design), antenna (ASAP7 has no antenna rules) and levels (one level).
The own checks printed::

    floorplan check: 0 missed
    slice: 1312 registers, worst displacement 0.000 um, 0 beyond 2.0 um, 0 out of bit order
    slice: result to operand, worst setup slack 667.6 ps at the slow corner
    pass vt: 51759 cells, LVT 5761, RVT 45168, SLVT 830 (1.6%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    BENCH PASS                      (four-state check after reset)

Slack by mode and corner, from the sign-off's own extraction and timing:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - +0.039
     - +0.035
   * - func
     - TT
     - +0.216
     - +0.022
   * - func
     - FF
     - +0.285
     - +0.013
   * - shift
     - SS
     - +1.060
     - +0.035
   * - shift
     - TT
     - +1.077
     - +0.022
   * - shift
     - FF
     - +1.085
     - +0.013

The worst setup paths at SS run from the event counters through the
register read multiplexer to the response register of the control port::

    0.0388 u_regs.counter_q[2][2] -> u_regs.rsp_rdata_q[29]
    0.0393 u_regs.counter_q[0][0] -> u_regs.rsp_rdata_q[31]

The worst hold paths at FF are scan links between slice registers of one bit
row, whose functional data path is short::

    0.0129 u_bypass.mul_opnd1_q[11] -> u_bypass.add_opnd2_q[11]
    0.0130 u_bypass.add_opnd2_q[24] -> u_bypass.mul_res_q[25]

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock-pin slew at TT
     - 28.9 ps (at most 60)
   * - port registers against their mean arrival, func SS
     - 12.0 ps on ``clk``, 1.1 ps on ``axi_clk`` (at most 55.6 and 111.1)
   * - clock latency and skew
     - 0.189 ns, 0.019 ns
   * - static IR drop, VDD
     - 0.60% (4.17 mV), with the 72 sources at the chip's M8 crossings
   * - static IR drop, VSS
     - 0.68% (4.77 mV), 70 sources
   * - power in the workload, TT
     - 26.5 mW, of which the SRAMs 9.4 mW (estimate)
   * - DRC
     - 258 rules run; 21,707 markers in 11 rules that stock blocks break too, not judged
   * - LVS
     - 0 shorts, 0 of 52,725 nets open
   * - wire length
     - 446 mm, M2 to M7
   * - utilization of the core, final
     - 58.2%
   * - cells placed
     - 51,759

The DRC deck runs on 36 of the die's 176 windows, and the SRAMs have no
layout (LVS and DRC take them as their LEF pins). Power and IR drop rest on
the SRAM's typical-only view with 1.5 mW added for each SRAM, and the paths
through the SRAMs on its typical timing with a 10% derate, so those figures
are estimates. The hold margin of 13 ps at FF is thin.
