r25: the derivative's power, three layouts
==========================================

Run r24 left the derivative at 25.63 mW against the goal of 22.0 mW. Its
power by group and the table of release 1.2 by bank (``runs/power_release_1_2.rst``)
showed where the rest lay: the age matrix (2,016 registers, 2.19 mW in
release 1.2) had no gates, because each bit has an enable of its own, and
the history words were gated on the pipe hold, which is open in 98% of
cycles. The clock tree had grown from 3.75 to 4.72 mW, with one buffer below
nearly every gate. Each trial below is a whole layout of the derivative,
judged by sign-off's ``power`` check (``--only power`` or
``--only power,clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - clock
     - registers
     - combinational
     - SRAMs
     - leakage
     - verdict
   * - r24
     - release 1.2's RTL
     - 25.627
     - 4.724
     - 7.365
     - 4.201
     - 9.337
     - 0.041
     - power goal fails
   * - r25a
     - the derivative's RTL patch
     - 22.267
     - 3.943
     - 4.896
     - 4.098
     - 9.329
     - 0.042
     - power goal fails
   * - r25b
     - gates drive up to 20 registers without their buffer
     - 21.857
     - not split
     - not split
     - not split
     - not split
     - not split
     - clock slew fails
   * - r25c
     - as r25b, with the buffer put back where the edge passes 80 ps at SS
     - 21.778
     - 3.533
     - 4.908
     - 4.012
     - 9.325
     - 0.045
     - power, clocks and electrical pass

r25a is commit db7bcb8. The RTL patch groups the age matrix by row and
block of 16 columns (136 gates over 1,956 bits) and loads the history words
only when a result moves into them, which took 2.47 mW off the registers.

r25b removed the single buffer between a gate and up to 20 registers after
the tree was built: 339 gates lost theirs. Sign-off's clock check then
failed in both modes with 72.3 ps at TT against 60 ps, at
``u_station.tag_q[562]``, and 100 of 7,837 clock pins over. This trial
was not committed.

r25c (commit 8f57c07) times the edges once the tree is propagated and puts
the buffer back where a gate's registers would see more than 80 ps at SS,
which gave 45 of the 339 gates their buffer again. The worst clock pin is
then 50.2 ps at TT, and the clock power falls by 0.41 mW against r25a. Setup
at final is +68.7 ps and hold +25.1 ps, and the layout repeats with the same
final DEF (md5 8008f172…).

The margin left at r25c is 0.22 mW. The trunk of the tree, built for 40 ps
slews at the leaves, and the 1,932 registers without gates (station state
and producers, ready and valid bits, the counters, the capture word and the
input and port registers) are what is left to take power from. The counters
were tried behind a gate of their own, and put back, because the
per-counter clocks made the counter array a memory that sign-off's mutant
check cannot model.
