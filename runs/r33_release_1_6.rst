r33: release 1.6
================

``make signoff`` ran on a clean clone of commit 3a7c1cd with an empty build
folder on the new machine, and ended with status 0 after 15,852 s
(264 minutes). It built and signed off release 1.1, the ECO of release
1.2, the spare layout of release 1.5, the change of release 1.6 in the metal
and via layers, the 1.0 GHz grade and the clock-gated derivative, with every
project check and the six hand-off checks passing::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels

Each record check passed 17 of 17 items against ``runs/signoff.csv``. Then
``signoff run signoff/fprs_metal_eco.toml --release`` gave ``SIGNOFF PASS fprs_metal_eco: 32 passed; not applicable: antenna, levels`` on
the same build.

Release 1.6's frozen check and goals in that run's report::

    frozen/ports: pass, 0 changes
    frozen/pins: pass, 0 changes
    frozen/pin_order: pass, 0 changes
    frozen/outline: pass, 0 changes
    frozen/base_layers: pass, 0 changes
    frozen/clock_tree: pass, 0 changes
    frozen/listed: pass, 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 1 changes
    goals/bench_sustained_uops_per_cycle: pass, 1 (at least 1)
    goals/bench_drain_uops_per_cycle: pass, 2 (at least 2)
    goals/die_area_um2: pass, 15520 (at most 15520)
    goals/cells_moved: pass, 0 (at most 0)
    goals/cells_removed: pass, 0 (at most 0)
    goals/cells_resized: pass, 0 (at most 0)
    goals/cells_added: pass, 0 (at most 0)
    goals/nets_rerouted: pass, 36 (at most 45)
    goals/setup_slack_ns: pass, 0.067789 (at least 0.06)
    goals/hold_slack_ns: pass, 0.025879 (at least 0.025)

Every layout came out byte for byte as in run r32, and so as in r29 and r30
(synthesized netlist, final DEF and final netlist of releases 1.1 to 1.6,
release 1.5's spare list, and release 1.6's list of used spares and chain
list). The GDS files of the derivative and of the two spare layouts are not
compared, because the merge writes the time of the run into them.

The six proofs of mutants ran side by side beside the sign-off runs and
passed. Mutant 109's ``readers`` lemma was proved by its first search in
1,809 s, past the former limit of 30 minutes, and the search on its joined
outputs had no answer by then::

    readers: DONE (PASS, rc=0) in 1809 s
    pass proof-mutant109: mutant 109 changes no output
    pass proof-mutant110: mutant 110 changes no output

The same lemma, run alone beside this run's layouts with a limit of two
hours, was proved in 3,323 s. The sign-offs of releases 1.1 and 1.6, the
``--release`` run included, listed control mutant 110 as a survivor, within the bars, as CI did (README, open
items); ``make proof-mutant110`` proves that it changes no output.

CI (``.ci/run``) passed 32 of 32 steps on a clean clone of the same commit,
with an empty HOME, in 20 minutes 8 s beside this run's layouts, at a median
load average of 15.2 on 15 cores (24.0 at the peak). The function steps took
293 to 318 s each on eleven cores, and the three layout chains, side by side
on four cores, were done after about 870 s. The goal of under 20 minutes was
missed by 8 s at that load, and CI was not timed on an idle machine.
