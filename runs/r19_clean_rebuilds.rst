r19: release 1.2 rebuilt from clean clones
==========================================

The checkout was a clean clone of commit 06772bd, and its build folder a
link to a new, empty folder, with nothing else running on the machine.
``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.1, ran its project
checks and sign-off, made the ECO, ran its checks and sign-off, and built
and checked the ECO's hand-off views. It ended with status 0 in 41.6
minutes::

    pass proof-mutant98: mutant 98 changes no output
    pass proof-mutant11: mutant 11 changes no output
    pass proof-mutant106: mutant 106 changes no output
    pass proof-mutant108: mutant 108 changes no output
    SIGNOFF PASS fprs: 30 passed; not applicable: frozen, antenna, levels, record
    eco diff: round 1 proved 7 registers different, 0 points left undecided
    eco diff: round 2 proved every other point equal, with 7 registers cut
    eco: cells added 94, removed 0, resized 0, moved 0
    pass eco equivalence: the ECO netlist equals the patched synthesized netlist
    PASS  frozen       6 of 6 items passed, 204 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 56 s
    SIGNOFF PASS fprs_eco: 31 passed; not applicable: antenna, levels, record
    every damage was found

With ``--record`` the record check writes the figures instead of comparing
them. The 30 figures that it wrote into ``runs/signoff.csv``, 15 for each
configuration, are those of r16 to the last digit, so the file is unchanged.
Every project check passed on both layouts, the proofs of the four mutants
among them, and the view check passed its 29 items against the ECO's whole
run. The hand-off manifest names commit 06772bd and the ECO's final DEF with
its start.

The build wrote the same files as r16 and r17, and so did the second clean
clone below:

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - release 1.1's synthesized netlist
     - 7c24f71092262e2c59812f6cdf9874c8
   * - release 1.1's final DEF
     - 4d07414f2b4a1909155fd97164b3e5b6
   * - release 1.1's final netlist
     - 918ea7f3b75381618238c752223bf4bb
   * - the patched synthesized netlist
     - 13ccdb3afef523942756e4bceefce4a3
   * - the ECO's final DEF
     - dec610c39e8f58243fd732e9042cd4c8
   * - the ECO's final netlist
     - edac849bbca8b4ee00caddf8b7197804

The figures are those of r16 (setup +0.068 ns at SS, hold +0.026 ns at FF,
1.4% SLVT, IR drop 0.60% and 0.54%, 26.9 mW). The SRAM figures are estimates,
and the DRC deck ran on 36 of the die's 176 windows.

A new checkout on a build folder
--------------------------------

A new clone of commit 1d33a42, whose committed files all had new dates, was
linked to the build folder of the first run, and ``make signoff`` ran again
with no input changed. It ended with status 0 in 35.5 minutes, with
``SIGNOFF PASS fprs: 31 passed`` and ``SIGNOFF PASS fprs_eco: 32 passed``.
Each record check compared its figures with ``runs/signoff.csv`` and agreed
on 17 of 17. No synthesis, register diff, derivation, layout stage, GDS merge
or view ran again, and the six files above kept their md5 sums. The files
written outside the sign-off folders were the proofs, the project checks'
logs, the ECO's equivalence run, the hand-off manifest, the damaged copies of
the bad view cases, and the four netlist checks of the views. Those four read
the sign-off report, which every sign-off run writes anew, so they run again
after each one.

A second clean clone
--------------------

A clean clone of commit d5f6404, which adds the proof of mutant 109, with a
new, empty build folder, ran ``make signoff`` once more. It ended with status
0 in 55.5 minutes, the proof of mutant 109 taking 16 of them (its readers
lemma 821 s)::

    pass proof-mutant109: mutant 109 changes no output
    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    eco diff: round 1 proved 7 registers different, 0 points left undecided
    eco diff: round 2 proved every other point equal, with 7 registers cut
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    every damage was found

Both record checks agreed with ``runs/signoff.csv`` on 17 of 17 figures,
every project check and the five mutant proofs passed, the view check passed
its 29 items, and the six files above had the same md5 sums again.

CI ran on a clean clone of commit 6440726 with an empty HOME and passed 11
of 11 steps in 6.8 minutes, the ECO's function step with the new tests
included.
