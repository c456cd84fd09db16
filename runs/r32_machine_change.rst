r32: release 1.6's first run on a new machine
=============================================

The release run r31, ``make signoff`` on a clean clone of commit 0717b7a, was
cut off in its last sign-off when the machine was shut down, and nothing of it
was kept. Its build folder was gone with the machine, so r32 started the same
run again from an empty build folder on the machine that replaced it: 15
cores of 2.0 GHz, Debian 13, sign-off command 1.6d.

Every layout came out byte for byte as before:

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
     - 17863c10…
     - d1f40d6b…
   * - release 1.5
     - 13ccdb3a… (release 1.2's)
     - 5f9e8d0c…
     - 4b592d26…
   * - release 1.6
     - 97810978…
     - f94e974f…
     - f6a212bb…

The spare list (d55ef870…), release 1.6's list of used spares (fa90d259…)
and its chain list (47bed665…) were also unchanged. The project checks of
release 1.1 passed up to the proofs of the mutants, which ran one after
another on one core each. Four passed, and the ``readers`` lemma of mutant
109 reached the limit of 30 minutes without an answer::

    readers:  in 1800 s
    FAIL proof-mutant109: readers did not pass

The search had proved 257 of its 259 outputs and was going round the other
two in its anytime passes. The run was stopped in the sign-off of release
1.1, whose items had passed as far as ``rtl``, because a run that has failed
a project check cannot be the release.

CI on a clean clone of the same commit, beside r32, passed 31 of 31 steps in
27 minutes 13 s at a median load average of 8.2 (14.2 at the peak). The five
function steps took 348 to 422 s each on the worker of seven cores, and the
three ``early`` steps 246 to 274 s each, mostly on one core. The sign-off
command's mutant check left control mutant 110 undecided within its minute
on release 1.1's copy, the derivative's and release 1.6's, and listed it as
a survivor, while it proved the same mutant equivalent on the copies of
releases 1.2 and 1.3::

    note: survivor 110 (control): rtl/fprs_station.sv:152: u_issue_add.source_timer[322] inverted in 'end else if (match_load) begin', ...

Release 1.6's function step alone, with ``-j 14`` on an idle machine, took
220 s and proved mutant 110 equivalent.

What changed for run r33:

- ``make proof-mutant110`` proves that mutant 110 changes no output, in the
  manner of mutant 98's proof (two lemmas and two bad variants, about four
  minutes).
- ``make signoff`` runs the six proofs side by side in the background from
  the first sign-off run on, each task with a limit of two hours, and reads
  their verdict at the end.
- Mutant 109's ``readers`` task also runs the search with its properties
  joined into one output, and the first engine to finish decides.
- CI runs the three layout chains side by side on a quarter of the cores and
  the function steps on the rest, and the grade's function step checks only
  its design file, because its copy and testbench are release 1.2's byte for
  byte.
