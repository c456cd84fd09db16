r12: release 1.0
================

Release 1.0 is commit a975b79. The checkout had no uncommitted change, and
its build folder was a link to a new, empty folder. ``make signoff`` rebuilt
the block from the RTL to GDS and the hand-off views, ran the project checks
and the sign-off command, then ``make handoff`` and its bad case, and ended
with status 0 in 26 minutes::

    pass vt: 54725 cells, LVT 5771, RVT 47885, SLVT 1069 (2.0%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    pass sweep: every start state reaches reset and then run
    the bench failed on the rename contract, as it must
    pass proof-mutant98: mutant 98 changes no output
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    pass netlist_func_slow: worst setup 70.1 ps, sign-off 70.1 ps, off by 0.0 ps
    pass netlist_func_fast: worst hold 25.5 ps, sign-off 25.5 ps, off by 0.0 ps
    every damage was found

The floorplan check (0 missed), the slice check and the four-state check
passed too. ``signoff run signoff/fprs.toml --release`` then ran every
check again with the release bars, in 15 minutes::

    PASS  faults       4 of 4 items passed, 73 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release. The record check compares the main
figures with ``runs/signoff.csv`` of run r11, and all 17 agree.

The release commit differs from r11's commit 50044d5 in documents, in the
wording of comments, in one variable name and one message of the view
check, in the usage lines that left the top of five scripts, and in the
equivalence target's failing line with the sign-off fault that reads it. Its build wrote the same synthesized netlist,
final DEF and final netlist byte for byte as r11's, so the layout repeats
exactly from an empty folder. The two GDS files differ only in their time
stamps, and KLayout's stream compare finds no difference in them.

.. list-table::
   :header-rows: 1

   * - file
     - md5, r11 and r12
   * - synthesized netlist
     - 7c24f71092262e2c59812f6cdf9874c8
   * - final DEF
     - f38637cd2a25ccda641da47e16f8f07b
   * - final netlist
     - 07f3e00bdb336b548b0444ba7bcc3361

The hand-off folder's manifest names commit a975b79 with no local change.
CI ran on a clean clone of the release commit with an empty HOME and passed
9 of 9 steps in 5 minutes 16 seconds.

The figures are those of run r11 (setup +0.070 ns at SS, hold +0.025 ns at
FF in both modes, 2.0% SLVT, IR drop 0.64% and 0.66%, 26.8 mW). The open
items are listed in the README. The SRAM figures are estimates, and the DRC
deck ran on 36 of the die's 176 windows.
