r14: release 1.1
================

Release 1.1 is commit b9d478a. The checkout was a clean clone, and its build
folder a link to a new, empty folder. ``make signoff`` rebuilt the block from
the RTL to GDS and the hand-off views, ran the project checks and the
sign-off command, then ``make handoff`` and its bad cases against that run's
figures, and ended with status 0 in 20 minutes::

    floorplan check: 0 missed
    pass vt: 55688 cells, LVT 5789, RVT 49095, SLVT 804 (1.4%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    pass sweep: every start state reaches reset and then run
    the bench failed on the rename contract, as it must
    pass proof-mutant98: mutant 98 changes no output
    PASS  faults       4 of 4 items passed, 41 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    every damage was found

The slice check and the four-state check passed too, and the view check
passed all 29 of its items. The hand-off folder's manifest names commit
b9d478a with no local change. ``signoff run signoff/fprs.toml --release``
then ran every check again with the release bars, in 10 minutes::

    PASS  slack        36 of 36 items passed, 162 s
    PASS  drc          3 of 3 items passed, 329 s
    PASS  faults       4 of 4 items passed, 45 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release.
The record check compares the main figures with ``runs/signoff.csv`` of run
r13, and all 17 agree.

The release commit differs from r13's commit 56802d4 in documents only (the
tool notes, the specification, the integration notes, the review table, the
README and runs/). Its build wrote the same synthesized netlist, final DEF
and final netlist byte for byte as r13's. The two GDS files differ only in
their time stamps, and KLayout's stream compare finds no difference in them.

.. list-table::
   :header-rows: 1

   * - file
     - md5, r13 and r14
   * - synthesized netlist (also r11 and r12)
     - 7c24f71092262e2c59812f6cdf9874c8
   * - final DEF
     - 4d07414f2b4a1909155fd97164b3e5b6
   * - final netlist
     - 918ea7f3b75381618238c752223bf4bb

CI ran on a clean clone of the release commit with an empty HOME and passed
9 of 9 steps in 5 minutes.

The figures are those of run r13 (setup +0.068 ns at SS, hold +0.026 ns at
FF in both modes, 1.4% SLVT, IR drop 0.60% and 0.54%, 26.9 mW). The open
items are listed in the README. The SRAM figures are estimates, and the DRC
deck ran on 36 of the die's 176 windows.
