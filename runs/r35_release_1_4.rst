r35: release 1.4 with its output hold margin
============================================

``make signoff`` ran on a clean clone of commit f78f770 with an empty build
folder, on a machine of 15 cores (AMD EPYC) that replaced the one of runs
r32 and r33, with the sign-off command at version 1.6d. It ran for 6,717 s
(112 minutes) and ended with status 2, because one check of release 1.4's
hand-off failed, as in run r34::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels
    FAIL netlist_shift_fast: worst hold 25.3 ps, sign-off 22.7 ps, off by 2.6 ps, every port constrained, over 2%
    failed: lp-handoff

Each record check passed 17 of 17 items against ``runs/signoff.csv``, the
derivative's against the rows that run r34 wrote. Every project check
passed, the hand-offs of releases 1.2, 1.3, 1.5 and 1.6 passed with their
bad cases, and release 1.4's hand-off passed every check but
``netlist_shift_fast`` (run r36 gives the cause and the mend).
Because that target failed, ``make signoff`` did not go on to
``lp-handoff-check-bad``; it ran on the same build after the run and passed,
with every damage of the views found. Then ``signoff run
signoff/fprs_lp.toml --release`` gave ``SIGNOFF PASS fprs_lp: 32 passed; not
applicable: antenna, levels`` on the same build, in 637 s.

Every layout came out byte for byte: releases 1.1, 1.2, 1.3, 1.5 and 1.6 as
in runs r29, r30 and r33, and release 1.4 as in run r34.

.. list-table::
   :header-rows: 1

   * - design
     - synthesized netlist
     - final DEF
     - final netlist
   * - release 1.1
     - 7c24f710…
     - 4d07414f…
     - 918ea7f3…
   * - release 1.2
     - 13ccdb3a…
     - dec610c3…
     - edac849b…
   * - release 1.3
     - d08920cc…
     - 471531f9…
     - 6036836e…
   * - release 1.4
     - 3c4f85d5…
     - e9fb7ca3…
     - 9ccdf1b1…
   * - release 1.5
     - (release 1.2's)
     - 5f9e8d0c…
     - 4b592d26…
   * - release 1.6
     - 97810978…
     - f94e974f…
     - f6a212bb…

Release 1.5's spare list (d55ef870…) and release 1.6's list of used spares
(fa90d259…) and chain list (47bed665…) came out as in r33. The GDS files of
the derivative and of the two spare layouts are not compared, because the
merge writes the time of the run into them.

The six proofs of mutants ran beside the sign-off runs and passed; mutant
109's ``readers`` lemma took 544 s on this machine. Each sign-off's mutant
check listed survivor 98 alone (none for release 1.6), within the bars.

CI (``.ci/run``) passed 32 of 32 steps on a clean clone of the same commit
with an empty HOME in 625 s (10 minutes 25 s), with nothing else running,
before this run started. Its longest steps were the three early sign-offs
(242 to 247 s), and the function steps took 155 to 162 s each.
