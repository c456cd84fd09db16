r06: first whole sign-off runs
==============================

``make signoff`` ran three times on the 64-entry layout, each time from an
empty build folder, which rebuilt the block from synthesis to the GDS and
the views in about 2.5 minutes before the sign-off command ran.

First run, commit 25181c9 (from a clean clone). 28 checks passed; gatesim
and record failed::

    FAIL  gatesim   synth/test=workload: fails from seed1: BENCH FAIL: outputs
                    differ from the model (cycle 1), after: mismatch at cycle 1:
                    disp_ready is 1, model 0
    ERROR record    runs/signoff.csv has no row for fprs

Every bench run passed from the third random start and from all ones, and
failed from the first two, in cycle 1 on both netlists. Gate-level runs fill
the bench's uninitialised variables at random, and the two flags that tell
the bench when the model's outputs are known were not initialised, so the
bench compared before reset had acted. With them set in the model's initial
block, the synthesized netlist passed and the final netlist still failed from
the second start, in cycle 3: the model's own reset sequencer had started at
random in its reset state and declared itself known before the design had
been reset. The model now starts in its run state and is known only after a
whole reset, and the specification gives the first reset after power-up as
16 core and 8 AXI cycles. ``--only gatesim`` then passed 24 of 24.

Second run, commit 4e18e62, with ``SIGNOFF_FLAGS=--record``. The project's
own checks all passed, and 29 checks of the sign-off command passed. The
faults check failed on ``placed_gate_swapped``, because its command exited
with 0 and did not print the equivalence checker's failing verdict.

The fault swaps one gate of the placed netlist in a copy of the project and
runs the equivalence target. In the copy the large built files are left out,
so make rebuilt the placed netlist from the layout and undid the swap. The
fault now marks both netlists as not to be remade and names the synthesis
stages that the proof reads. ``--only faults`` then passed, with the swap
reported as not equal. The run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (commit 4e18e62)
     - value
   * - setup slack, worst over modes and corners
     - +0.039 ns
   * - hold slack, worst over modes and corners
     - +0.013 ns
   * - cells after synthesis
     - 45,245
   * - cell area
     - 7,211 um2
   * - die
     - 15,520 um2
   * - wire length
     - 446 mm
   * - power in the workload
     - 26.5 mW (estimate)
   * - timed endpoints
     - 41,228

The third run is r07.
