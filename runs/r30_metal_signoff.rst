r30: the count stopped flag in the metal and via layers
=======================================================

Release 1.6 adds ``STATUS`` bit 24 to release 1.5's routed layout with its
spares. The register diff of the patched copy against release 1.2's
synthesized netlist, with the flag cut as an added register, found one
changed register::

    eco diff: round 1 proved 1 register different, 0 points left undecided
    eco diff: round 2 proved every other point equal, with 1 registers cut
    eco diff: 1 registers differ: u_regs.rsp_rdata_q[24]

The derivation walked the flag's cone in the patched netlist down to nets
that release 1.5's netlist already has, and kept the read data bit's old
data net, covering the new case with three layout nets found by running
through the 16,384 combinations of the read decode's 14 leaves::

    derive: 1 changed and 1 added registers, 13 layout nets taken, 7 patched cells to map
    derive: reused eco_net12 for _14717_ (and the six other not-full nets, and net2848)
    derive: u_regs.rsp_rdata_q[24] keeps _026794_ with _005281_ & ~_017602_ & _017537_ for the new case

Synthesis mapped the remainder onto the spare table's logic kinds alone, as
13 cells (five ``NAND2x1``, three ``NOR2x1``, three ``INVx1`` and two
``AO21x1``), and the assignment put them on the free spares nearest the nets
they connect. The flag's flop went to ``spare_r00_c05_sdfh_2`` on a hop of
chain 6, one of the chains of 489, with the clock of ``clknet_leaf_143_clk``
(its nearest sink 1.35 um away) and the scan enable ``net4270`` of that
leaf's flops. The stage moved 47 pins, routed the changed nets on M2 to M7
and found no cell added, removed, moved or resized::

    assign: 13 logic spares, 1 hold buffers and flop spare_r00_c05_sdfh_2 in 5 clusters
    metal: 47 pins moved, 15 nets created, 35 nets touched
    metal: 0 violations left by the router
    metal: cells added 0, removed 0, moved or resized 0

Without a buffer the hop out of the flop had 25.6 ps of hold at FF, the
least in the layout, against release 1.5's 26.5 ps. The stage now puts
``spare_r00_c05_buf_3`` on that hop, which gives 38.4 ps and leaves the
layout's worst hold at release 1.5's. The hop into the flop has 32.5 ps.

The first sign-off run failed two items of ``frozen`` and the record, which
had no row yet::

    fail clock_tree: 1 changes: spare_r00_c05_sdfh_2 (was on spare_r00_c05_tielo_1.L, is on clkbuf_leaf_143_clk.Y)
    fail layer/M1: 33 changes: _005281_ (VIA12 new at 74.547 11.493), _017537_ (VIA12 new at 72.441 7.245), ...

The first is the used flop, so the table excepts that name alone, and the
spare check holds the leaf's buffer and its other 42 sinks to release 1.5's
(review row C3). The second counts each new ``VIA12`` on the M1 pin of a used
spare or of a released cell that took a new net. Those vias stand inside the
pins, and the comparison of the GDS by layer finds M1 unchanged, so the
table keeps ``base_layers`` and leaves ``layers`` out (review row R48). The
same run gave 36 nets routed again (21 released nets, 15 new ones, as the
project's comparison of the DEFs counts), and the goal was set at 45. Every
other check passed, ``equiv`` and ``rtl`` against the patched copy
included. With the table fixed and the testbench's new cases in, ``signoff
run signoff/fprs_metal_eco.toml --record`` gave::

    SIGNOFF PASS fprs_metal_eco: 31 passed; not applicable: antenna, levels, record

The comparison of the GDS with release 1.5's lists the masks::

    pass gds layers: 12 layers differ, each a metal above M1 or a via from V1 up

Those are V1 to V6 and M2 to M7. It fails on a copy with one ``INVx1`` moved
by a site (16 layers, Active and M1 among them) and on release 1.2 against
release 1.5 (13 layers). The spare check passes its 17 items on the layout
and fails on each damaged copy (a used spare back on its tie, an unused
spare connected, the flop on another leaf, the flop bypassed on its chain).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r28)
     - release 1.6 (r30)
   * - setup at SS, ns
     - +0.067789
     - +0.067789
   * - hold at FF, ns
     - +0.025879
     - +0.025879
   * - counters to flag, flag to read data (setup at SS, stage timing), ps
     - none
     - +414.5 and +845.2
   * - scan hops into and out of the flag (hold at FF, stage timing), ps
     - none
     - +32.5 and +38.4
   * - ``clknet_leaf_143_clk``: sinks, arrival at SS, slew
     - 42, 197.3 to 199.2 ps, at most 37.9 ps
     - 43, 197.4 to 199.2 ps (the flop 198.9 ps), at most 38.2 ps
   * - workload power at TT, mW
     - 26.872
     - 26.873
   * - leakage at TT, mW
     - 0.0269
     - 0.0269
   * - leakage at SS and 100 C, mW (layout's report, estimate)
     - 0.211
     - 0.211
   * - IR drop, VDD and VSS
     - 0.598% and 0.537%
     - 0.598% and 0.537%
   * - spares used
     - 0
     - 15: nand2 5, nor2 3, inv 3, ao21 2, buf 1, sdfh 1
   * - nets routed again
     - 790 against release 1.2
     - 36 against release 1.5
   * - masks changed
     - every layer against release 1.2
     - V1 to V6, M2 to M7

The leaf figures of release 1.5 come from the same report run by hand on
release 1.5's DEF and SPEF. The hand-off's view check passed, every damaged
copy was found, and the LEF is release 1.2's byte for byte. Not run here:
the whole ``make signoff`` from a clean clone, which is the release run.
