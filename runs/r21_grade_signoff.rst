r21: the 1.0 GHz grade, laid out and signed off
================================================

The grade is release 1.2's patched RTL, synthesized and laid out anew in
``build/fprs_1ghz`` with its own constraints (``clk`` 1.000 ns, ``axi_clk``
2.000 ns, the reset bound 1,000 ps, every port budget in ps as for release
1.2) and release 1.1's layout scripts, unchanged. The floorplan, the pins,
the keep-out, the corridor, the grid and the slice sites come out of those
scripts as for release 1.1, so the grade's outline, pins and supply shapes
are release 1.2's. Run r20 had found every failing class of release 1.2 at
1.0 ns within about 51 ps, and the plan was to let synthesis at 1.0 ns and
the layout's repair close them with Vt and sizing alone.

Synthesis and floorplan
-----------------------

Synthesis at 1.0 ns gave 44,343 cells (7,833 registers) and 6,012 um2 of
standard cells, against 44,668 cells for release 1.2's RTL at 1.111 ns. Its
own estimate met the period with 7 ps to spare, and it mapped 1,822 cells
to SLVT where release 1.1's netlist has 866. The floorplan check's starting
utilization is 49.5%, inside 50% ± 1%, so the fixed core holds the grade
with 221 um2 to spare (review row G4).

Layout
------

The stages, at the slow corner with scan flip-flops, the clock gate, 5% OCV
and uncertainty (commit c464fd6)::

    place: 50532 cells, SLVT 9.4%, LVT 14.0%, RVT 76.6%
    place: after repair and legalization, worst slack -0.096 ns, total negative slack -3.327 ns
    cts: after repair: setup at slow 9.4 ps (total 0.0), hold at fast 24.9 ps (total 0.0)
    grt: 0 gcell edges over capacity after repair
    grt: after repair: setup at slow 4.0 ps (total 0.0), hold at fast 25.0 ps (total 0.0)
    route: extracted: setup at slow 11.9 ps (total 0.0), hold at fast 19.4 ps (total 0.0)
    route: 0 violations left by the router
    eco: after round 2: setup at slow 60.0 ps (total 0.0), hold at fast 27.4 ps (total 0.0), hold at slow 60.2 ps, 55570 cells

Placed timing before detailed routing was +4.0 ps, within the 5% of the
period asked for, and global routing did not overflow. The last repair
brought setup to the layout's 60 ps margin and hold to its 25 ps margin.
The layout was run twice more from the same inputs, the second time after
the changes of commit d612c24 to the flow's make file, and gave the same
final DEF (md5 471531f9…) each time.

The layout's repair moves cells between flavours by slack. After it, every
path has at least the 60 ps margin at the layout's extraction, so the RVT
cells stand only on paths with that much room. ``make grade-classes`` sorts
the endpoints under 100 ps and counts each SLVT cell in the class of the
worst path through it:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 100 ps
     - worst (ps)
     - SLVT cells
   * - wakeup and select
     - 212
     - +62.7
     - 2,469
   * - dispatch to ready
     - 47
     - +64.7
     - 632
   * - SRAM enables and write data
     - 51
     - +60.4
     - 402
   * - dispatch to capture
     - 27
     - +82.1
     - 108
   * - counter read
     - 0
     - +143.2
     - 72
   * - ports
     - 6
     - +86.8
     - 11
   * - AXI
     - 0
     - +153.7
     - 4
   * - result to operand
     - 0
     - +732.2
     - 0
   * - other, and no timed path in ``func``
     - 3
     - +64.0
     - 647

3,101 of the 4,345 SLVT cells serve the wakeup and select loop and dispatch
to ready. The report also follows the result-to-operand paths, up to eight
into each of the 328 operand registers' data pins from the result and
history registers. These 2,624 paths pass 3,083 cells, none of them SLVT,
and the slice check gives them +546.2 ps. (The class of that name in the
table holds only paths into the operand registers' scan inputs, because the
worst path at each data pin comes from the issue pipeline's pick.) The routed block is 7.8% SLVT, 12.0% LVT and 80.2% RVT (release
1.2: 1.4%, 10.5% and 88.0%).

Sign-off
--------

``signoff run signoff/fprs_1ghz.toml --record`` on commit 2d5c809 wrote the
grade's 15 rows of ``runs/signoff.csv``::

    SIGNOFF PASS fprs_1ghz: 31 passed; not applicable: antenna, levels, record
    setup/func/SS   0.070816 ns, u_station.producer_q[98]$_DFFE_PP_/QN to u_payload.u_ram_c0_p0.u_macro/wdata_in[36]
    hold/func/FF    0.026254 ns, u_dispatch.port_source_data_q[54]$_DFF_P_/D
    port_skew/func/SS/clk   0.016294 ns (at most 0.05), 0 of 896 port registers over
    drop/VDD        0.688 % (at most 2), 4.82 mV at clkbuf_u_ram_c1_p1
    drop/VSS        0.63357 % (at most 2), 4.43 mV at clkbuf_leaf_125_clk
    total           30.11 mW on the run test=workload, mode func, corner TT
    frozen          4 of 4 items passed

The frozen check holds the grade to release 1.2's ports, pins, pin order and
outline. The grade's own checks passed on the same layout: the floorplan and
scan targets with the corridor, slice displacement (1,312 registers at 0.000
um), the SLVT share, the scan shift through all 16 chains, the four-state
check, and ``grade/compare_abstract.py``, which found the grade's LEF equal
to release 1.2's in size and in its 25 supply shapes, 66 obstructions and
1,021 signal pin shapes, and fails with a strap moved by one grid step
(fault ``supply_strap_moved``). Mutant 98 survives on the grade's copy as on
release 1.2's, and ``make proof-mutant98`` covers it.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - grade (this run)
   * - period
     - 1.111 ns
     - 1.000 ns
   * - setup WNS at SS, TNS
     - +0.068 ns, 0
     - +0.071 ns, 0
   * - hold WNS at FF
     - +0.026 ns
     - +0.026 ns
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 0.69%, 0.63%
   * - workload power at TT
     - 26.87 mW
     - 30.11 mW
   * - of which internal, switching, leakage
     - 11.71, 6.14, 0.027 mW
     - 13.13, 6.88, 0.082 mW
   * - of which the six SRAMs (typical view, estimate)
     - 9.36 mW
     - 10.41 mW
   * - leakage at SS and 100 C (layout's own report, estimate)
     - 0.208 mW
     - 0.467 mW
   * - placed cells, cell area
     - 55,782, 7,519 um2
     - 55,564, 7,491 um2
   * - SLVT, LVT, RVT
     - 1.4%, 10.5%, 88.0%
     - 7.8%, 12.0%, 80.2%
   * - utilization, at the start and placed
     - 50.1%, 60.2%
     - 49.5%, 60.0%
   * - wire length
     - 450,559 um
     - 457,519 um

The power figures rest on the SRAMs' typical-only view and are estimates.
The leakage at SS comes from ``make grade-leakage``, the layout tool's power
report at the slow corner with the kit's Liberty, whose dynamic columns are
left out because no activity is read. The grade leaks 2.2 times as much as
release 1.2 at SS and 3.1 times at TT, because 6.4 points more of its cells
are SLVT.
