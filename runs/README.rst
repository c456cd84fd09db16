Runs
====

Each row is one run of the flow or of the sign-off command. Setup figures
are at SS (0.63 V, 100 C) and hold figures at FF, both with 5% OCV and the
specification's uncertainty. Cell area is the synthesis figure where marked,
the flow figure (taps and fill included) for r05, and the sign-off figure (no
fill, tap or decap) from r06 on. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - ENTRIES
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 5fb036e
     - synthesis
     - 32 to 64
     - 26,591 to 49,572
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,982 to 7,786
     - `r01_entries`_
   * - r02
     - a10c9bd
     - global placement
     - 48
     - 39,433
     - +0.063
     - 0
     - not run
     - not run
     - not run
     - 6,159 (synthesis)
     - `r02_first_placement`_

   * - r03
     - 5fb036e
     - global placement
     - 64
     - 55,109
     - −0.084
     - −0.460
     - not run
     - not run
     - not run
     - 6,410 (synthesis)
     - `r03_capture_pick`_
   * - r04
     - 90d0faa
     - global placement
     - 64
     - 49,816
     - +0.017
     - 0
     - not run
     - not run
     - not run
     - 6,123 (synthesis)
     - `r03_capture_pick`_

   * - r05
     - fd8aa9b
     - GDS and views
     - 64
     - 51,765
     - +0.023
     - 0
     - +0.013
     - 0
     - 0
     - 8,616
     - `r05_first_route`_

   * - r06
     - 4e18e62
     - sign-off (faults failed)
     - 64
     - 51,759
     - +0.039
     - 0
     - +0.013
     - 0
     - 0 (router)
     - 7,211
     - `r06_first_signoff`_
   * - r07
     - ea68958
     - sign-off, SIGNOFF PASS
     - 64
     - 51,759
     - +0.039
     - 0
     - +0.013
     - 0
     - 0 (router)
     - 7,211
     - `r07_signoff_pass`_

   * - r08
     - ba53b7d
     - sign-off, SIGNOFF PASS
     - 64
     - 53,086
     - +0.059
     - 0
     - +0.020
     - 0
     - 0 (router)
     - 7,339
     - `r08_hold_margin`_

   * - r09
     - a49567f
     - synthesis and placement, repeated
     - 64
     - 45,251 (synthesis), 50,832 placed
     - +0.023 (placement)
     - 0
     - not run
     - not run
     - not run
     - n/a
     - `r09_repeatable_synthesis`_
   * - r10
     - dececc9
     - four-state simulation
     - 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r10_four_state_start`_
   * - r11
     - 50044d5
     - sign-off, SIGNOFF PASS
     - 64
     - 54,725
     - +0.070
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 7,429
     - `r11_closure`_

   * - r12
     - a975b79
     - release 1.0, SIGNOFF PASS and ``--release`` PASS
     - 64
     - 54,725
     - +0.070
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 7,429
     - `r12_release`_
   * - r13a
     - work tree
     - route, sign-off timing only
     - 64
     - 54,917 (layout)
     - +0.072
     - 0
     - +0.024
     - 0
     - 0 (router)
     - n/a
     - `r13_monitor_access`_
   * - r13b
     - work tree
     - route, sign-off timing only
     - 64
     - 55,755 (layout)
     - +0.071
     - 0
     - +0.023
     - 0
     - 0 (router)
     - n/a
     - `r13_monitor_access`_
   * - r13c
     - work tree
     - route, sign-off timing only
     - 64
     - 55,018 (layout)
     - +0.065
     - 0
     - +0.025
     - 0
     - 0 (router)
     - n/a
     - `r13_monitor_access`_
   * - r13
     - 56802d4
     - sign-off, SIGNOFF PASS
     - 64
     - 55,688
     - +0.068
     - 0
     - +0.026
     - 0
     - 0 (router)
     - 7,510
     - `r13_monitor_access`_
   * - r14
     - b9d478a
     - release 1.1, SIGNOFF PASS and ``--release`` PASS
     - 64
     - 55,688
     - +0.068
     - 0
     - +0.026
     - 0
     - 0 (router)
     - 7,510
     - `r14_release`_
   * - r15a
     - before 681a90a
     - ECO stage, derived cones, layout's own timing
     - 64
     - 55,807
     - −0.036
     - −0.066
     - +0.0265
     - 0
     - 0 (router)
     - 8,926 (flow)
     - `r15_counter_eco`_
   * - r15b
     - before 681a90a
     - ECO stage, old data nets gated, before repair
     - 64
     - 55,785
     - +0.037
     - 0
     - +0.0265
     - 0
     - 0 (router)
     - 8,924 (flow)
     - `r15_counter_eco`_
   * - r15
     - 681a90a
     - ECO stage with repair; sign-off without the function group: timing passed, grid and IR failed on the fill cells' supply pins, since mended
     - 64
     - 55,782
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,519
     - `r15_counter_eco`_
   * - r16
     - b5ecad1
     - release 1.2, SIGNOFF PASS of both configurations, with record
     - 64
     - 55,782
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,519
     - `r16_eco_signoff`_
   * - r17
     - bf4093b
     - release 1.2, SIGNOFF PASS of both configurations and ``--release`` PASS of the ECO's
     - 64
     - 55,782
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,519
     - `r17_release`_
   * - r18
     - b4949ee to 934f1aa
     - ECO register diff, review draws of mutants, new tests; a full layout beside the diff repeated release 1.1's final DEF
     - 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r18_diff_and_review_draws`_
   * - r19
     - 06772bd, 1d33a42, d5f6404
     - release 1.2 rebuilt from two clean clones and once on a new checkout of a build folder, SIGNOFF PASS of both configurations each time, figures recorded and then compared
     - 64
     - 55,782
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,519
     - `r19_clean_rebuilds`_
   * - r20
     - c464fd6
     - release 1.2's routed layout timed at 1.0 GHz, failing endpoints by path class
     - 64
     - 55,782
     - −0.051
     - −14.991
     - +0.027
     - n/a
     - n/a
     - 7,519
     - `r20_grade_start`_
   * - r21
     - c464fd6, 2d5c809
     - 1.0 GHz grade laid out anew, SIGNOFF PASS of ``fprs_1ghz`` with its figures recorded
     - 64
     - 55,564
     - +0.071
     - 0
     - +0.026
     - 0
     - 0
     - 7,491
     - `r21_grade_signoff`_
   * - r22
     - fd6e0d4, 784474c
     - release 1.3: releases 1.1 and 1.2 and the 1.0 GHz grade rebuilt from two clean clones, SIGNOFF PASS of all three with their records each time, and ``--release`` PASS of the grade
     - 64
     - 55,564
     - +0.071
     - 0
     - +0.026
     - 0
     - 0
     - 7,491
     - `r22_release_1_3`_
   * - r23a
     - f1c101e
     - the derivative's first placed power figure, on release 1.1's floorplan, with a trial tree
     - 64
     - 45,073
     - +0.024
     - 0
     - not run
     - not run
     - not run
     - not run
     - `r23a_placed_power`_
   * - r24
     - a3d7545
     - the derivative's first layout, on release 1.2's RTL: sign-off passes but for the power goal (25.63 mW) and the record
     - 64
     - 51,525
     - +0.079
     - 0
     - +0.025
     - 0
     - 0
     - not recorded
     - `r24_lp_first_layout`_
   * - r25
     - db7bcb8, 8f57c07
     - three layouts of the derivative judged on power: 22.27 mW, 21.86 mW with a clock slew miss, 21.78 mW passing
     - 64
     - 51,317
     - +0.075
     - 0
     - +0.025
     - 0
     - 0
     - 7,207
     - `r25_lp_power`_
   * - r26
     - d5ccfb7
     - the derivative signed off with its record, 21.87 mW, every project check and its hand-off check passing
     - 64
     - 51,741
     - +0.088
     - 0
     - +0.025
     - 0
     - 0
     - 7,255
     - `r26_lp_signoff`_
   * - r27
     - 31d6619
     - release 1.4: releases 1.1, 1.2 and 1.3 and the clock-gated derivative rebuilt from a clean clone, SIGNOFF PASS of all four with their records, and ``--release`` PASS of the derivative
     - 64
     - 51,741
     - +0.088
     - 0
     - +0.025
     - 0
     - 0
     - 7,255
     - `r27_release_1_4`_

   * - r28
     - 6a51701
     - spare cells on release 1.2's routed layout: 2,560 spares in 160 clusters, SIGNOFF PASS with the record after the spare flops were excepted from ``clock_tree``
     - 64
     - 58,342
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,834
     - `r28_spare_signoff`_

   * - r29
     - 6a51701
     - release 1.5: releases 1.1 to 1.4 and the spare layout rebuilt from a clean clone, SIGNOFF PASS of all five with their records, and ``--release`` PASS of the spare layout
     - 64
     - 58,342
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,834
     - `r29_release_1_5`_

   * - r30
     - 0795e9a
     - release 1.6: the count stopped flag derived onto 15 spares of release 1.5's layout, the metal-only stage, the trial sign-off and the record; SIGNOFF PASS
     - 64
     - 58,342
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,834
     - `r30_metal_signoff`_

   * - r31
     - 0717b7a
     - release run of release 1.6, cut off in its last sign-off by the shutdown of the machine; nothing of it was kept
     - 64
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - r32
     - 0717b7a
     - release run of release 1.6 again on a new machine: the six layouts byte for byte, the proof of mutant 109 out of time, stopped in the first sign-off; CI 31 of 31 in 27 min 13 s beside it
     - 64
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - `r32_machine_change`_

   * - r33
     - 3a7c1cd
     - release 1.6: releases 1.1 to 1.5 and the change in the metal and via layers rebuilt from a clean clone, SIGNOFF PASS of all six with their records, the six proofs of mutants beside them, and ``--release`` PASS of release 1.6; CI 32 of 32 in 20 min 8 s beside it
     - 64
     - 58,342
     - +0.068
     - 0
     - +0.026
     - 0
     - 0
     - 7,834
     - `r33_release_1_6`_
   * - r34
     - 20c297d
     - the derivative laid out again with its output hold margin as a negative minimum delay and signed off with its record, 21.95 mW, outputs +52.0 ps at FF in its own timing and +20.3 ps in the harness; every project check passing, the hand-off check ``netlist_shift_fast`` failing by 2.6 ps (a listed miss)
     - 64
     - 52,344
     - +0.081
     - 0
     - +0.023
     - 0
     - 0
     - 7,299
     - `r34_lp_output_hold`_
   * - r35
     - f78f770
     - release 1.4: the six configurations rebuilt from a clean clone on another machine, SIGNOFF PASS of all six with their records, the six proofs, ``--release`` PASS of release 1.4; release 1.4's hand-off check ``netlist_shift_fast`` failing as in r34; CI 32 of 32 in 10 min 25 s with nothing else running
     - 64
     - 52,344
     - +0.081
     - 0
     - +0.023
     - 0
     - 0
     - 7,299
     - `r35_release_1_4`_
   * - r36
     - 4d7075b
     - shift constraints that hold ``scan_en`` at its loads and leave the clock gates' test enables free, and a netlist check that fails on any endpoint of sign-off left without a path; on r35's views the new check fails the shift checks of all five hand-offs; ``make signoff`` on a clean clone: SIGNOFF PASS of all six with their records, every project check, the six hand-off checks with their bad cases and the six proofs, every layout as in r35, only the shift constraints new among the views; ``--release`` of release 1.4; CI 32 of 32 in 694 s beside the run
     - 64
     - 52,344
     - +0.081
     - 0
     - +0.023
     - 0
     - 0
     - 7,299
     - `r36_shift_constraints`_

.. _r01_entries: r01_entries.rst
.. _r05_first_route: r05_first_route.rst
.. _r06_first_signoff: r06_first_signoff.rst
.. _r07_signoff_pass: r07_signoff_pass.rst
.. _r08_hold_margin: r08_hold_margin.rst
.. _r03_capture_pick: r03_capture_pick.rst
.. _r02_first_placement: r02_first_placement.rst
.. _r09_repeatable_synthesis: r09_repeatable_synthesis.rst
.. _r10_four_state_start: r10_four_state_start.rst
.. _r11_closure: r11_closure.rst
.. _r12_release: r12_release.rst
.. _r13_monitor_access: r13_monitor_access.rst
.. _r14_release: r14_release.rst
.. _r15_counter_eco: r15_counter_eco.rst
.. _r16_eco_signoff: r16_eco_signoff.rst
.. _r17_release: r17_release.rst
.. _r18_diff_and_review_draws: r18_diff_and_review_draws.rst
.. _r19_clean_rebuilds: r19_clean_rebuilds.rst
.. _r20_grade_start: r20_grade_start.rst
.. _r21_grade_signoff: r21_grade_signoff.rst
.. _r22_release_1_3: r22_release_1_3.rst
.. _r23a_placed_power: r23a_placed_power.rst
.. _r24_lp_first_layout: r24_lp_first_layout.rst
.. _r25_lp_power: r25_lp_power.rst
.. _r26_lp_signoff: r26_lp_signoff.rst
.. _r27_release_1_4: r27_release_1_4.rst
.. _r28_spare_signoff: r28_spare_signoff.rst
.. _r29_release_1_5: r29_release_1_5.rst
.. _r30_metal_signoff: r30_metal_signoff.rst
.. _r32_machine_change: r32_machine_change.rst
.. _r33_release_1_6: r33_release_1_6.rst
.. _r34_lp_output_hold: r34_lp_output_hold.rst
.. _r35_release_1_4: r35_release_1_4.rst
.. _r36_shift_constraints: r36_shift_constraints.rst
