r05: first routed layout
========================

The whole flow ran from a clean checkout of commit fd8aa9b (64 entries),
from synthesis to the GDS and the hand-off views, in 2.5 minutes on
8 threads. Setup is at SS and hold at FF, from the flow's own reports, with
the specification's uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - gcell edges over capacity
     - router violations
     - cells
     - cell area (um2)
   * - place
     - +23
     - 0
     - not repaired
     - n/a
     - n/a
     - 50,832
     - n/a
   * - clock tree, after repair
     - +45.9
     - 0
     - +10.0
     - n/a
     - n/a
     - 51,290
     - 8,548
   * - global route, before repair
     - −112.2
     - −316.6
     - +0.6
     - 0
     - n/a
     - 51,290
     - 8,548
   * - global route, after repair
     - +17.1
     - 0
     - +10.0
     - 0
     - n/a
     - 51,473
     - 8,590
   * - detailed route, extracted
     - +23.6
     - 0
     - +2.9
     - 0
     - 0
     - 51,473
     - 8,590
   * - ECO and fill
     - +23.4
     - 0
     - +13.1
     - n/a
     - 0
     - 51,765
     - 8,616

The die is 101.736 x 152.550 um (core 99.576 x 150.390 um, 50.0% at the
floorplan from 6,089 um2 of cells and 1,405 um2 of SRAMs). The keep-out is at
x 59.128 to 73.128 and y 76.903 to 90.903. Port registers sit within 10.9 ps
of their mean clock arrival at every stage (876 on ``clk``, 100 on
``axi_clk``), and the slowest clock pin edge is 43 ps, at the AXI clock gate.
Every slice register is on its site in the routed database, and the
result-to-operand paths have about +0.66 ns of setup slack.

Three causes were found and fixed on the way, in earlier development runs
of the same flow. Global routing first overflowed 743 tracks, 718 of them
horizontal between x = 40 and 60 um: over copy 1's stack, where the SRAMs
block M1 to M4 and M6 alone carries copy 0's pins east. The layer
adjustments were lowered step by step until no gcell edge was over
capacity. The first detailed route left four end-of-line violations on M4
where stacked SRAMs' obstructions stood 32 nm apart, so the stack step now
leaves 40 nm. The electrical check of the sign-off found 322 ports meeting
logic with no buffer between, so placement now buffers every port.

Hold at FF after the ECO is +13.1 ps, which is thin against the 8 ps
uncertainty already counted. No full sign-off had been run on this layout
when this record was written; see the next record.
