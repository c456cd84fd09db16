r28: spare cells on release 1.2's layout
========================================

The spare stage ran on release 1.2's final DEF (md5 dec610c3…) at eight
threads. The plan put 160 clusters on a 10 by 16 grid of 10 um pitch and
moved 24 of them, 16 out from under the stacks into the channel and beside
them. The stage took out only the fill under the spares and routed the 160
tie nets::

    plan: 160 clusters on a 10 x 16 grid of 10.0 um, 24 moved, 2560 spares, 314.9 um2
    spare: 2560 spares in 160 clusters, 11503 fill cells taken out
    spare: 0 violations left by the router
    spare: 872 fill cells put back in the gaps
    spare: cells added 2560, removed 0, resized 0, moved 0

Fill fell from 5,332.5 to 5,017.6 um2, so the spares took 5.9% of it. The
whole stage, routing and extraction included, took under a minute.

The first plan placed each cluster's cells widest first. The spare check then
found an ``AO21`` 12.01 um from ``output740``, a port buffer on the east edge
at (100.36, 116.23), and the tie cell 11.93 um from another, against the
12 um reach. The plan now places one cell of each kind first, widest first,
and then the second of each. The check at first also counted end caps and
well taps, which no change connects to, and found 12.26 um at an end cap;
it now counts the 55,782 logic cells. With both changes::

    pass spare reach: largest distance from 55782 cells to a spare of each kind, in um:
      inv 11.31, buf 9.88, nand2 10.31, nor2 10.61, ao21 10.96, ao22 11.15, oai22 10.96,
      xor2 11.15, sdfh 11.39, tielo 11.83 (at most 12.0)
    pass spare tie_wires: 160 of 160 tie nets routed, 0 with wires or patches on M1

The first sign-off run failed one item of ``frozen``::

    fail clock_tree: 320 changes: spare_r00_c00_sdfh_1 (added), spare_r00_c00_sdfh_2 (added), ...

The item takes each added flip-flop as a new sink of the tree, whatever
drives its clock pin, and the spare flops' clock pins are on their tie nets.
The check prints only the flops, not the 2,240 other spares, so it counts
registers and not the tree's nets. The configuration lists
``spare_r*_sdfh_*`` under ``except`` with that reason, and the spare check's
``scan_and_clock`` item shows that no spare is on any of the 209 clock nets.
Every other check passed in that run, ``equiv``, ``rtl``, ``constrained``
and ``crossings`` included, so the tied flops need no other handling. The
same run gave 790 nets routed again. The project's own comparison of the
DEFs finds 631 released nets whose wires changed and 160 new tie nets, 791 in
all. The goal was set at 850.

``signoff run signoff/fprs_spare.toml --record`` then gave::

    SIGNOFF PASS fprs_spare: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16, r22)
     - release 1.5 (r28)
   * - setup at SS, ns
     - +0.068101
     - +0.067789
   * - hold at FF, ns
     - +0.025879
     - +0.025879
   * - result to operand, slice check and hand-off parasitics, ps
     - +681.8 and +688.9
     - +681.3 and +688.3
   * - workload power at TT, mW
     - 26.867
     - 26.872
   * - clock, register, combinational and SRAM power, mW
     - 3.750, 9.520, 4.242, 9.356
     - 3.751, 9.520, 4.244, 9.356
   * - leakage at TT, mW
     - 0.0266
     - 0.0269
   * - leakage at SS and 100 C, mW (layout's report, estimate)
     - 0.208
     - 0.211
   * - IR drop, VDD and VSS
     - 0.598% and 0.537%
     - 0.598% and 0.537%
   * - placed cells, cell area
     - 55,782, 7,519.3 um2
     - 58,342, 7,834.2 um2
   * - cells added, nets routed again
     - 94 and 345, by the ECO on release 1.1
     - 2,560 (at most 2,580), 790 (at most 850)
   * - spares
     - none
     - 2,560 in 160 clusters, 314.9 um2
   * - clock skew, port skew, slowest clock pin at TT
     - 14.2 ps, 7.4 ps, 32.0 ps
     - 14.2 ps, 7.4 ps, 32.0 ps

The project's own checks passed on the spare layout (``make spare-checks``):
the spare check, its five damaged copies, the equivalence of the final
netlist with release 1.2's patched synthesized netlist, the floorplan and
scan check with 320 of 320 spare flops left out, the slice check (1,312 at
0.000 um), SLVT at 1.4%, the scan shift through 16 chains and the four-state
check. ``make spare-handoff spare-handoff-check-bad`` passed with the views
checked against this run's figures. The abstract is release 1.2's byte for
byte, and the comparison fails on its damaged copy with each damage named.

CI passed 29 of 29 steps on a clean clone of commit b8db291 in 19 minutes
32 s, beside this sign-off run. The two spare steps on the placed database
took 52 s.
