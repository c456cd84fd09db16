r29: release 1.5
================

``make signoff`` ran on a clean clone of commit 6a51701 with an empty build
folder, and ended with status 0 after 7,341 s (122 minutes). It built and
signed off release 1.1, the ECO of release 1.2, the spare layout of release
1.5, the 1.0 GHz grade and the clock-gated derivative, with every project
check and the five hand-off checks passing::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels

Each record check passed 17 of 17 items against ``runs/signoff.csv``, the
spare layout's against the rows that run r28 wrote. Then
``signoff run signoff/fprs_spare.toml --release`` gave ``SIGNOFF PASS fprs_spare: 32 passed; not applicable: antenna, levels`` on the same build.

The spare layout's frozen check and goals in that run's report::

    frozen/ports: pass, 0 changes
    frozen/pins: pass, 0 changes
    frozen/pin_order: pass, 0 changes
    frozen/outline: pass, 0 changes
    frozen/placement: pass, 0 changes
    frozen/clock_tree: pass, 0 changes
    frozen/listed: pass, 0 frozen.except names that match no change
    goals/bench_sustained_uops_per_cycle: pass, 1 (at least 1)
    goals/bench_drain_uops_per_cycle: pass, 2 (at least 2)
    goals/die_area_um2: pass, 15520 (at most 15520)
    goals/cells_moved: pass, 0 (at most 0)
    goals/cells_removed: pass, 0 (at most 0)
    goals/cells_resized: pass, 0 (at most 0)
    goals/cells_added: pass, 2560 (at most 2580)
    goals/nets_rerouted: pass, 790 (at most 850)
    goals/setup_slack_ns: pass, 0.067789 (at least 0.06)
    goals/hold_slack_ns: pass, 0.025879 (at least 0.025)
    note: clock_tree: frozen.except allows 320 changes

The releases came out byte for byte as in run r27, and the spare layout as
in run r28:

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

The spare list (``spares.tsv``, d55ef870…) and the cluster list came out as
in r28. The GDS files of the derivative and of the spare layout are not
listed, because the merge writes the time of the run into them.

The spare layout's project checks gave the same lines as in r28: the spare
check with every kind within 11.83 um, its five damaged copies each found,
the floorplan and scan check with 320 of 320 spare flops left out, and the
abstract equal to release 1.2's.

CI (``.ci/run``) passed 29 of 29 steps on a clean clone of commit 629fbf7,
which changes documents only, with an empty HOME in 17 minutes 33 s, with
nothing else running. The two spare steps on the placed database took 49 s.
On a clean clone of commit b8db291 the same steps took 19 minutes 32 s
beside the sign-off run of r28.
