r23a: first placed power of the clock-gated derivative
======================================================

The derivative's placed database (``make lp-place``, still on release 1.1's
floorplan) was given the workload and reported by the layout tool before any
routing. ``make lp-power`` simulates the locked testbench's workload test on
the placed netlist, reads the dump into the layout tool with the TT Liberty,
the functional constraints with ``scan_en`` at 0 and the placement's wire
estimate, and writes the power by group and by instance
(``lp/placed_power.tcl``). ``lp/power_summary.py`` adds the specification's
1.5 mW to each SRAM, as sign-off does, and ``lp/power_banks.py`` makes the
table by register bank. ``make lp-power-record`` copies the three tables into
``runs/power_r23a*.tsv``.

The simulation runs in two states with every register at 0 at the start, as
sign-off's activity run does. In four states the unwritten history words and
the SRAM model's unknown reads toggle to and from X, and the registers that are
never written hold X, which took 0.5 mW off the register figure. The
testbench passed on the placed netlist with 4,163 cycles and 3,167 micro-ops.

At this run the clock stage did not yet run on the derivative (its SRAM
clock step looked for the input of a leaf buffer and found a clock gate; the
stage was mended before run r24), so the placed
database has no tree. The layout tool therefore builds a trial tree in memory
from ``BUFx12f_ASAP7_75t_L`` over all 7,845 sinks, gates included, and times
the clocks through it. The dump has no signal for the new buffers, so each
buffer below a clock gate takes the activity of its gate's output. The trial
tree has 358 buffers, 169 of them below gates, and is not the flow's tree: the
SRAM clock buffers and the flow's settings are left out.

Check on release 1.2
--------------------

``make eco-power`` makes the same figure on release 1.2's routed database,
whose tree is timed as built:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - sign-off, r22
     - layout tool, placement estimate
     - layout tool, sign-off's TT parasitics
   * - total
     - 26.867
     - 26.933
     - 26.881
   * - clock tree
     - 3.750
     - 3.860
     - 3.776
   * - registers
     - 9.520
     - 9.549
     - 9.544
   * - combinational
     - 4.242
     - 4.212
     - 4.211
   * - SRAMs
     - 9.356
     - 9.312
     - 9.351
   * - leakage
     - 0.027
     - 0.027
     - 0.027

The placed figure is 0.25% above sign-off's, and 0.05% above with sign-off's
extracted parasitics (``POWER_SPEF``). The remaining 0.01 mW is the workload
itself, because the testbench draws its stimulus from the simulator's random
generator, and the sign-off run saw 4,016 cycles with 124 holds against 4,014
cycles with 78 holds here. The placement estimate prices the clock wires 0.08 mW high, and
the SRAM pins 0.04 mW low. Clocks must be timed through the tree: with ideal
clocks every register's clock pin sees an ideal edge, and the register figure
rose by 0.3 mW.

Derivative
----------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.2, sign-off (r22)
     - derivative, placed with a trial tree (r23a)
     - derivative, placed with ideal clocks
   * - total
     - 26.867
     - 24.600
     - 20.730
   * - clock tree and gates
     - 3.750
     - 4.643 (tree 3.747, 397 gates 0.896)
     - 0.584 (gates only)
   * - registers
     - 9.520
     - 7.344
     - 7.541
   * - combinational
     - 4.242
     - 3.298
     - 3.290
   * - SRAMs
     - 9.356
     - 9.315
     - 9.315
   * - leakage at TT
     - 0.027
     - 0.075
     - 0.067
   * - leakage at SS and 100 C (estimate, without the SRAMs)
     - 0.242 (release 1.2's layout)
     - 0.546
     - 0.484

The derivative's placed figure with its trial tree is 24.60 mW, 8.4% below
release 1.2 and 2.6 mW over the goal of 22.0 mW. The registers fall by
2.2 mW and the logic by 0.9 mW, but the clock network grows by 0.9 mW: the
396 inferred gates and the AXI clock gate cost 0.90 mW, and the tree is as
large as release 1.2's because each gate's clock pin loads the tree like 4.7
registers. Leakage is almost three
times release 1.2's, because this placement holds 9.5% SLVT cells against
1.4% in release 1.2's final layout.

By bank
-------

The same table as for release 1.2, on the derivative's per-instance figures.
Each row is the register power with its feedback gates and its clock gates,
in mW:

.. list-table::
   :header-rows: 1

   * - bank
     - release 1.2 (r22)
     - derivative (r23a)
     - registers gated
     - gates
     - gates open
   * - station tags and destinations
     - 1.498
     - 0.353
     - 1,408
     - 128
     - 1.2% of cycles
   * - station timers and producers
     - 0.708
     - 0.384
     - 384
     - 128
     - 4.3%
   * - age matrix
     - 2.191
     - 2.154
     - 0
     - 0
     -
   * - payload and operand words
     - 0.940
     - 0.672
     - 656
     - 48
     - 35% to 41%
   * - history words
     - 0.963
     - 1.092
     - 492
     - 33
     - 98%
   * - result and load input words
     - 0.462
     - 0.463
     - 0
     - 0
     -
   * - counters
     - 0.258
     - 0.250
     - 0
     - 0
     -
   * - station state and flags
     - 0.776
     - 0.716
     - 64
     - 0
     - 1.2%
   * - dispatch and capture words
     - 1.016
     - 1.022
     - 198
     - 15
     - 77%
   * - other registers
     - 1.016
     - 1.216
     - 743
     - 45
     - 1% to 98%
   * - clock tree
     - 3.748
     - 3.747
     -
     -
     -
   * - combinational logic
     - 3.933
     - 3.215
     -
     -
     -

The gates on the station tags, timers and payload words save 1.73 mW between
them. The history words, the wakeup line tags and the grants are gated on the
pipe hold, so their gates are open in 98% of cycles and add 0.13 mW to the
history words and about 0.2 mW to the other registers. The age matrix has no
gate, because every bit has an enable of its own, and at 2.15 mW it is now
the largest register bank. The table's sweep on the derivative puts its row
blocks of 16 to 32 columns at 2.2 to 2.3 mW.

The gates also measure the enables that release 1.2's table could only
estimate from the logic in front of each register. The station tags agree
(1.2% measured, 1.8% estimated), but the timers load in 4.3% of cycles against
an estimate of 27.5% for timers and producers together, and the payload and
operand words in 35% to 41% against 51%. The estimate takes the inputs of
each cone as independent, so it is high where the hold and load conditions
share signals, and the savings that release 1.2's table gives for those banks
are low.

What this decides
-----------------

With the age matrix in row blocks of 16 (2.2 mW), the history words on their
valid bits (0.5 mW with the 0.2 mW of their present gates back), and the gates
that are open in 98% of cycles removed (about 0.2 mW), the placed figure falls
to about 21.5 mW, if the tree stays as it is. That leaves 0.5 mW of margin to
the goal, which the tree and the leakage can take, so the counters (0.2 mW in
groups of 8) and the station state (0.2 to 0.3 mW in groups of 16) are also
worth gating.

Not checked
-----------

The trial tree is not the flow's, and no clock gate has its own subtree from
the flow yet. The placed figure has no routed parasitics, and no sign-off run
has been made on the derivative. Leakage at SS and 100 C comes from the slow
corner's Liberty and leaves out the SRAMs, whose Liberty is a typical-only
view.
