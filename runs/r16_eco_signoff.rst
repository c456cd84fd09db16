r16: release 1.2 signed off, with its record
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit b5ecad1, in a clean
clone with its build folder a link to a new, empty folder, and ended with
status 0 in 37 minutes. It rebuilt release 1.1, ran its project checks and
its sign-off, made the ECO of run r15 from release 1.1's final DEF, ran the
ECO's checks and sign-off, and built and checked the ECO's hand-off views::

    SIGNOFF PASS fprs: 30 passed; not applicable: frozen, antenna, levels, record
    eco diff: 7 registers differ: u_regs.count_pending_q[0], ... u_regs.count_pending_q[6]
    derive: 7 changed registers, whole cones 5290 cells, 91 new cells, ... 0 cells removed
    eco: cells added 94, removed 0, resized 0, moved 0
    eco: 0 added cells east of the slice band's first site at x 87.588 um, 0 under the M6 corridor
    pass eco equivalence: the ECO netlist equals the patched synthesized netlist
    floorplan check: 0 missed
    slice: 1312 registers, worst displacement 0.000 um, 0 beyond 2.0 um, 0 out of bit order
    pass vt: 55782 cells, LVT 5867, RVT 49110, SLVT 805 (1.4%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    PASS  frozen       6 of 6 items passed, 245 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 58 s
    SIGNOFF PASS fprs_eco: 31 passed; not applicable: antenna, levels, record
    every damage was found

The four-state check on the patched copy passed, and so did the view check,
all 29 items, against the ECO's whole run. The record check does not apply
in the run that writes the record. ``runs/signoff.csv`` now has the ECO's
rows beside release 1.1's, which did not change.

The ECO's goals, all met::

    cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0)
    cells_added 94 (at most 100), nets_rerouted 345 (at most 400)
    setup_slack_ns 0.068101 (at least 0.06), hold_slack_ns 0.025879 (at least 0.025)

The mutants of the patched RTL passed with 30 of 30 and 19 of 20 in control.
The one survivor is control mutant 98 of release 1.1, at
``fprs_station.sv:152`` of the patched copy.

The build repeated release 1.1 byte for byte, and the ECO stage repeated the
trial of r15.

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - release 1.1's synthesized netlist (r11 to r14)
     - 7c24f71092262e2c59812f6cdf9874c8
   * - release 1.1's final DEF (r13, r14)
     - 4d07414f2b4a1909155fd97164b3e5b6
   * - release 1.1's final netlist (r13, r14)
     - 918ea7f3b75381618238c752223bf4bb
   * - patched synthesized netlist
     - 13ccdb3afef523942756e4bceefce4a3
   * - ECO's final DEF (also the trial of r15)
     - dec610c39e8f58243fd732e9042cd4c8
   * - ECO's final netlist
     - edac849bbca8b4ee00caddf8b7197804

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - release 1.2 (r16)
   * - setup WNS at SS
     - +0.068101 ns
     - +0.068101 ns
   * - hold WNS at FF
     - +0.025879 ns
     - +0.025879 ns
   * - DRC
     - 0 violations, 21,199 stock markers
     - 0 violations, 21,210 stock markers
   * - IR drop, VDD and VSS
     - 0.60% and 0.54%
     - 0.60% and 0.54%
   * - power in the workload (estimate)
     - 26.86 mW
     - 26.87 mW
   * - cells after synthesis (sign-off's count)
     - 45,351
     - 44,668
   * - cells placed
     - 55,688
     - 55,782
   * - SLVT
     - 804 (1.4%)
     - 805 (1.4%)
   * - wire length
     - 449,464 um
     - 450,559 um
   * - port skew
     - 7.4 ps
     - 7.4 ps

Setup and hold did not move. The worst setup path is still
``u_dispatch.port_source_tag_q[1]`` to ``u_station.ready_q[83]`` and the
worst hold path is the same, neither of them near a new cell, and the
repair of r15 kept the counter read path above the 60 ps margin by the
layout's own extraction::

    setup/func/SS 0.068101 ns, u_dispatch.port_source_tag_q[1]$_DFF_P_/QN to u_station.ready_q[83]$_DFF_P_/D
    hold/func/FF 0.025879 ns, u_dispatch.port_source_data_q[107]$_DFF_P_/QN to u_dispatch.port_source_data_q[27]$_DFF_P_/SI
 The ECO's cells are in ``runs/layout_eco.png``: the
counters' region in the south, x 28.6 to 76.3 um and y 0 to 17.5 um, with the
94 added cells in yellow.

The DRC deck ran on 36 of the die's 176 windows, and the SRAM figures are
estimates, as for release 1.1.
