r24: the derivative's first layout
==================================

The first layout of the clock-gated derivative ran on release 1.2's RTL
without the derivative's own patch, so that the outline, the pins, the tree
and the repair could be settled while the patch was written. Synthesis with
clock gating gave 39,647 cells, 7,833 registers and 397 gates (396 inferred
and the AXI clock's), all ``ICGx2_ASAP7_75t_L``, each with its test enable
tied to ``scan_en`` by the scan step. The outline is drawn from the
synthesized cells for 50% at 1.5 to 1: 5,633.5 um2 of cells and 1,404.5 um2
of SRAMs over a core of 96.498 by 145.800 um, and a die of 98.658 by
147.960 um (14,597 um2).

Congestion over the stacks
--------------------------

The first tries missed the route gate, with global-route setup after repair
at −64, −143 and −32 ps. The congestion map and the router's markers showed
the cause. M6 is the only horizontal layer over the stacks, and copy 0's
624 pins cross copy 1 on it, so the detailed route of the last repair left
88 shorts, all on M6 over the stacks. The three SRAMs of each stack now
stand 4.32 um apart, with soft blockages over the gaps and the pin channel,
so that routes also cross on M2 and M4. Setup at global route before repair
went from about −220 and −350 ps to −89.8 ps, and the share of gcells over
100% from 11.4% to 8.5%.

The scan chains first joined flip-flops behind different gates in turn,
and the hold repair of the tree stage took 5,100 buffers. The chains now
keep each gate's flip-flops together, with 8 clock changes along them, and
the repair took 3,550.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold at FF
     - cells
   * - placement
     - +27 ps / 0
     - not timed
     - 45,958
   * - tree, after repair
     - +21.4 ps / 0
     - +24.9 ps
     - 49,770
   * - global route, after repair
     - +39.6 ps / 0
     - +25.0 ps
     - 50,849
   * - detailed route, extracted
     - +59.2 ps / 0
     - +21.2 ps
     - 50,849
   * - final
     - +62.3 ps / 0
     - +26.2 ps
     - 51,525

Global routing left 0 gcell edges over capacity and the router 0
violations. Sign-off (commit a3d7545) passed every check but two: setup
+0.0788 ns, hold +0.0251 ns, IR drop 0.83% on VDD and 0.76% on VSS, the
frozen ports and pin order, DRC and LVS. It failed the power goal at
25.63 mW (clock 4.72, registers 7.36, combinational 4.20, SRAMs 9.34,
leakage 0.04 mW) and the record, which had no row yet. The tree had 612
buffers, 434 of them below gates (1.33 mW), and 265 gates drove a single
buffer.
