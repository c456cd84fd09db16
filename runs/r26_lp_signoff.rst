r26: the derivative signed off
==============================

The clock-gated derivative was laid out from commit d5ccfb7 in
``build/fprs_lp`` and signed off with ``signoff run signoff/fprs_lp.toml
--record``, which wrote its rows of ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       2 of 2 items passed
    figures: synth_cells=40391 die_area_um2=14758 core_area_um2=14227 cell_area_um2=7255.1 power_mw=21.872
             setup_slack_ns=0.088096 hold_slack_ns=0.025069
    SIGNOFF PASS fprs_lp: 31 passed; not applicable: antenna, levels, record

Between r25c and this run two things changed. The hand-off harness of r25c's
layout found output hold at FF 0.3 ps short at ``add_iss_src1_data[30]``,
because the views' clock tree path spans every sink (107 to 157 ps at FF,
against 94 to 116 ps for release 1.2) and the harness's chip captures at its
late end. The layout stages were given a 25 ps output hold margin, and port
registers keep the buffer behind their gate. The harness then met hold with
1.1 ps, for 430 more cells and 0.09 mW. Run r34 found that the margin was
written as a positive minimum delay, which eased output hold by 25 ps in
those stages in place of adding to it, so this layout held the outputs to
the budget alone and the 1.1 ps came from the port registers' buffers. The views
and their check also take the keep-out as the hard blockage alone, since the
stack gaps carry soft ones.

Layout
------

::

    floorplan: die 99.198 x 148.770 um, height over width 1.500
    floorplan: starting utilization 50.0%
    scan: 536 clock gates enabled by scan_en
    scan: 7837 flops in 16 chains of 489 to 490
    clock: 338 gates drive their registers without a buffer
    clock: 44 gates got their buffer back for a clock edge slower than 80.0 ps
    grt: 0 gcell edges over capacity after repair
    grt: after repair: setup at slow 56.3 ps (total 0.0), hold at fast 25.0 ps (total 0.0)
    route: 0 violations left by the router
    final: setup at slow 73.3 ps (total 0.0), hold at fast 25.5 ps (total 0.0), hold at slow 60.9 ps, 51747 cells
    final: clk at slow, 7682 registers (5750 gated), insertion 192.8 to 247.5 ps, spread 54.7 ps

Placed timing before detailed routing was +56.3 ps, and the layout margins
of 60 ps for setup and 25 ps for hold were kept at the layout's extraction.
Sign-off's worst setup path runs from ``u_station.producer_q[212]`` to an
SRAM's write data. The worst path into ``u_station.ready_q``, which had 8 ps
above the margin in release 1.2, has +88.2 ps at the layout's extraction. The final DEF's md5 is 17863c10….

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r22)
     - release 1.4 (r26)
   * - setup WNS at SS, TNS
     - +0.068 ns, 0
     - +0.088 ns, 0
   * - hold WNS
     - +0.026 ns
     - +0.025 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 0.64%, 0.66%
   * - workload power at TT
     - 26.87 mW
     - 21.87 mW (placed figure before routing 21.90 mW)
   * - clock tree and gates
     - 3.75 mW
     - 3.53 mW
   * - registers
     - 9.52 mW
     - 4.92 mW
   * - combinational
     - 4.24 mW
     - 4.10 mW
   * - SRAMs
     - 9.36 mW
     - 9.33 mW
   * - leakage at TT; at SS and 100 C (estimate)
     - 0.027 mW; 0.208 mW
     - 0.050 mW; 0.347 mW
   * - cells placed; after synthesis
     - 55,782; 44,668
     - 51,741; 40,391
   * - registers gated, gates
     - 0 of 7,833, 1 (the AXI clock)
     - 5,905 of 7,837, 536
   * - clock buffers, hold buffers
     - 207, 4,693
     - 363, 5,243
   * - clock skew over every sink, slowest clock pin at TT
     - 14.2 ps, 32.0 ps
     - 55.2 ps, 49.3 ps
   * - Vt: SLVT, LVT, RVT
     - 1.4%, 10.5%, 88.0%
     - 4.1%, 13.3%, 82.6%
   * - starting utilization, die
     - 50.1%, 101.736 x 152.550 um
     - 50.0%, 99.198 x 148.770 um

The project's own checks passed on the layout (``make lp-checks``): the
floorplan and scan targets, the slice registers (1,312 at 0.000 um, result to
operand +672.1 ps), 4.1% SLVT, the scan shift through all 16 chains with
every functional gate enable at 0 and its failing case with one test enable
tied off, the four-state check and the register diff against release 1.2.
``make lp-handoff lp-handoff-check-bad`` passed against this run's figures,
and every damage of the views was found.

The placed power figure (``make lp-power POWER_LP_RUN=r26``,
``runs/power_r26_summary.tsv``) builds a trial tree in memory over the
placed database, without the gates that drive their registers directly, and
gave 21.90 mW, within 0.03 mW of sign-off's.
