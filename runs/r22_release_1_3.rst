r22: release 1.3, the 1.0 GHz grade, beside releases 1.1 and 1.2
=================================================================

Commit fd6e0d4 was cloned afresh with a new, empty build folder, and
``make signoff`` ran once, with nothing else of the project running. It
rebuilt release 1.1, the ECO of release 1.2 and the 1.0 GHz grade from
committed files, ran the project checks of each, signed off each
configuration against the records of ``runs/signoff.csv``, and wrote and
checked the hand-off views of release 1.2 and of the grade. It ended with
status 0 after 77.4 minutes::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    PASS  record       17 of 17 items passed        (each of the three)
    pass abstract: size and 25 supply shapes, 66 obstruction shapes, 1021 signal shapes equal to build/eco/handoff/fprs.lef
    pass vt: 55564 cells, LVT 6647, RVT 44572, SLVT 4345 (7.8%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns

The view checks of both hand-off folders passed 29 of 29, and their damaged
copies failed with every damage named. The build repeated r16's files of the
two earlier releases byte for byte, and the grade's files of r21:

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - release 1.1, synthesized netlist, final DEF, final netlist
     - 7c24f710…, 4d07414f…, 918ea7f3…
   * - release 1.2, patched netlist, final DEF, final netlist
     - 13ccdb3a…, dec610c3…, edac849b…
   * - 1.0 GHz grade, synthesized netlist, final DEF, final netlist
     - d08920cc…, 471531f9…, 6036836e…

On the same build folder, ``signoff run signoff/fprs_1ghz.toml --release``
gave the verdict below. The figures are those of r21 to the last digit.

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels

Release 1.3 is commit fd6e0d4. Later commits change documents and the path
class report, and add a guard that stops a sub-make in the grade's folder
without the grade's constraints and design file.

CI passed 19 of 19 steps on a clean clone of commit 31ec52f, with an empty
HOME and nothing else running, in 713 s (11.9 minutes). The grade's seven
steps took 280 s of it, most of that in its function checks (145 s) and its
early check (90 s). On commit 784474c, which has the guard, CI passed 19 of
19 again in 756 s beside the second build below.

A second clean clone, of commit 784474c with a new, empty build folder, ran
``make signoff`` again. It ended with status 0 after 76.6 minutes, with the
three ``SIGNOFF PASS`` verdicts, each record check at 17 of 17, both
hand-off checks and their damaged copies passing, and the same nine md5 sums
as the table above. All layouts ran at eight threads, as in every other run.

On a new checkout of the working build folder, ``make -n final-gds
eco-layout grade-layout eco-handoff grade-handoff`` showed no synthesis,
layout stage, GDS merge, view, view check or sign-off run to redo, only the
copies of the patched sources, which keep the dates of unchanged files.
