r17: release 1.2
================

Release 1.2 is commit bf4093b. The checkout was a clean clone, and its build
folder a link to a new, empty folder. ``make signoff`` rebuilt release 1.1,
ran its project checks and sign-off, made the ECO, ran its checks and
sign-off, and built and checked the ECO's hand-off views, and ended with
status 0 in 36 minutes::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    eco diff: attempt 1 left 14 points undecided
    eco diff: attempt 2 left 471 points undecided
    eco diff: 7 registers differ: u_regs.count_pending_q[0], ... u_regs.count_pending_q[6]
    eco: cells added 94, removed 0, resized 0, moved 0
    pass eco equivalence: the ECO netlist equals the patched synthesized netlist
    pass vt: 55782 cells, LVT 5867, RVT 49110, SLVT 805 (1.4%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    PASS  frozen       6 of 6 items passed, 215 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    every damage was found

Both record checks compared the run with ``runs/signoff.csv`` of run r16,
and all 17 figures of each configuration agree. The floorplan, slice and
four-state checks passed on both layouts, and the view check passed its 29
items against the ECO's whole run. The hand-off manifest names commit
bf4093b with no local change, and the ECO's final DEF with its start,
release 1.1's final DEF.

``signoff run signoff/fprs_eco.toml --release`` then ran every check again
with the release bars, in 11 minutes, and its report is marked as a release::

    PASS  slack        36 of 36 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  drc          3 of 3 items passed, 429 s
    PASS  faults       3 of 3 items passed, 57 s
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels

The build wrote the same files as r16 byte for byte: release 1.1's
synthesized netlist 7c24f710…, final DEF 4d07414f… and final netlist
918ea7f3…, and the ECO's patched netlist 13ccdb3a…, final DEF dec610c3… and
final netlist edac849b….

The register diff between release 1.1's and the patched netlists left points
undecided in its first two attempts and decided them all at the third and
last attempt that its script allowed. CI ran beside the build, and this
record first put the undecided points down to that load. The cause was not
load: the equivalence tool ends its search at the first frame in which a
point fails, and how many points its threads have decided by then varies
from run to run. Two later builds of commit 2e1b25f from clean clones, with
nothing else running, failed at this step after three attempts each. Run r18
has the cause and the fix.

CI ran on a clean clone of the release commit with an empty HOME and passed
11 of 11 steps in 8 minutes, the ECO's function step included.

The figures are those of r16 (setup +0.068 ns at SS, hold +0.026 ns at FF,
1.4% SLVT, IR drop 0.60% and 0.54%, 26.9 mW). The SRAM figures are estimates,
and the DRC deck ran on 36 of the die's 176 windows.
