r36: shift constraints that time the registers behind the clock gates
=====================================================================

Until commit 4d7075b the shift constraints held ``scan_en`` at 1 at its
port. The hand-off check reads them with the hand-off netlist, parasitics,
SRAM view and the kit's Liberty in OpenSTA's ``sta``, and there the clock
gate ``ICGx*_ASAP7_75t_*`` with its test enable held at 1 loses its
unconditional ``CLK`` to ``GCLK`` arc, the one arc that carries the rising
clock (``report_disabled_edges`` on release 1.4's hand-off netlist: ``CLK
GCLK constant SE=1``). No register behind a gate then launches or captures
a path in that session. The netlist check compared worst figures alone, so
it passed wherever sign-off's worst shift hold lay outside those registers,
and release 1.4's ``netlist_shift_fast`` failed in runs r34 and r35 only
because its worst did not. The layout tool's own timer keeps the arc: in a
probe by hand, release 1.4's final database read there with the old
constraints left 8,124 register data pins without a hold path, as the
hand-off session does after the mend below.

Commit 4d7075b:

- holds ``scan_en`` at 1 at every pin that it reaches through its buffers
  and inverters except the clock gates' test enables, in both shift
  constraint files (the views' sessions with ``scan_en`` free are as
  before);
- gives ``scan_en`` the scan ports' 2.0 ns input budget in the shift mode of
  every sign-off configuration, because sign-off now times it into the
  gates' test enables (without it, ``sdc`` failed on release 1.4 with
  ``scan_en: no [[timing.port]] gives input_ns``);
- makes the netlist check fail on any endpoint that the sign-off run's
  timing of its mode and corner lists (``timing/MODE/CORNER/sta.tsv``) and
  the hand-off session leaves without a path, and print the count of
  register data pins without a path;
- adds to the damaged views a copy of the shift constraints with ``scan_en``
  held at the port again, on which ``netlist_shift_fast`` must fail.

The held pins are the scan multiplexers' ``SE`` pins and the inputs of the
gates through which ``scan_en`` holds the SRAM enables low (five, and six
in release 1.3): 7,838 pins in releases 1.2 and 1.5, 7,839 in release 1.3
(its sixth gate input) and in release 1.6 (its flag's flop), and 7,842 in
release 1.4. A probe by hand counted 155 registers behind the AXI clock gate in release 1.2's hand-off
netlist; release 1.4's 536 gates stand before 5,905 registers.

Before
------

The check of commit 4d7075b on run r35's hand-off folders and sign-off
reports (views of commit f78f770), one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - release
     - ``netlist_shift_fast`` in r35
     - new check: hold endpoints of sign-off without a path
     - new check: setup endpoints of sign-off without a path
     - register data pins without a hold path at FF
   * - 1.2
     - pass, 25.9 against 25.9 ps
     - 359 of 16,683, such as ``s_axi_arready``
     - 359 of 16,685
     - 8,428 of 24,351
   * - 1.3
     - pass, 26.3 against 26.3 ps
     - 357 of 16,683
     - 357 of 16,685
     - 8,428 of 24,351
   * - 1.4
     - FAIL, 25.3 against 22.7 ps
     - 12,601 of 17,225, such as ``add_iss_dst_tag[0]``
     - 12,601 of 17,227
     - 20,276 of 24,363
   * - 1.5
     - pass, 25.9 against 25.9 ps
     - 359 of 16,683
     - 359 of 16,685
     - 9,388 of 25,311
   * - 1.6
     - pass, 25.9 against 25.9 ps
     - 359 of 16,685
     - 359 of 16,687
     - 9,386 of 25,311

So every shift netlist check fails, slow and fast, and every func check
passes (release 1.2's ``netlist_func_fast``: all 16,695 hold endpoints
timed, 25.9 against 25.9 ps).

Release run
-----------

``make signoff`` ran on a clean clone of commit 4d7075b with an empty build
folder, on the machine of run r35, with the sign-off command at version
1.6d. It ended with status 0 after 8,611 s (144 minutes)::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels

Then ``signoff run signoff/fprs_lp.toml --release`` gave ``SIGNOFF PASS
fprs_lp: 32 passed; not applicable: antenna, levels`` on the same build.
Each record check passed 17 of 17 items against ``runs/signoff.csv``, which
this run did not renew. Every project check, the six hand-off checks with
their bad cases and the six proofs of mutants passed (mutant 109's
``readers`` lemma in 220 s). Each sign-off's mutant check listed survivor 98
alone (none for release 1.6), within the bars.

Every layout came out byte for byte as in r35: synthesized netlists
7c24f710…, 13ccdb3a…, d08920cc…, 3c4f85d5… and 97810978…; final DEFs
4d07414f… (1.1), dec610c3… (1.2), 471531f9… (1.3), e9fb7ca3… (1.4),
5f9e8d0c… (1.5) and f94e974f… (1.6), with their final netlists. The worst
setup and hold of every configuration, at each corner and in both modes,
are as in r35.

Sign-off now also times ``scan_en`` into the gates' test enables in shift,
so its ``timed_endpoints`` grew from 33,382 to 33,383 for releases 1.1 to
1.3 and 1.5 (33,386 to 33,387 for 1.6) and from 34,466 to 35,002 for
release 1.4 (1.6%, within the record's 2%). The exceptions stay at 6.

After
-----

.. list-table::
   :header-rows: 1

   * - release
     - ``netlist_shift_fast``
     - hold endpoints of sign-off without a path
     - register data pins without a hold path at FF
     - bad case
   * - 1.2
     - pass, 25.9 against 25.9 ps
     - 0 of 16,684
     - 8,119 of 24,351
     - 360 of 16,684 without a path
   * - 1.3
     - pass, 26.3 against 26.3 ps
     - 0 of 16,684
     - 8,119 of 24,351
     - 358 of 16,684
   * - 1.4
     - pass, 22.7 against 22.7 ps
     - 0 of 17,761
     - 8,124 of 24,363
     - 13,137 of 17,761; 25.3 against 22.7 ps
   * - 1.5
     - pass, 25.9 against 25.9 ps
     - 0 of 16,684
     - 9,079 of 25,311
     - 360 of 16,684
   * - 1.6
     - pass, 25.9 against 25.9 ps
     - 0 of 16,686
     - 9,077 of 25,311
     - 360 of 16,686

The hand-off checks of releases 1.4 and 1.2, then their bad cases, as
``make signoff`` printed them::

    pass netlist_shift_fast: worst hold 22.7 ps, sign-off 22.7 ps, off by 0.0 ps, every port constrained, all 17761 hold endpoints that sign-off times timed, 8124 of 24363 register data pins without a hold path
    FAIL netlist_shift_fast: 13137 of the 17761 hold endpoints that sign-off times have no hold path, such as add_iss_dst_tag[0]; worst hold 25.3 ps, sign-off 22.7 ps, off by 2.6 ps, every port constrained, over 2%; 20276 of 24363 register data pins without a hold path
    pass netlist_shift_fast: worst hold 25.9 ps, sign-off 25.9 ps, off by 0.0 ps, every port constrained, all 16684 hold endpoints that sign-off times timed, 8119 of 24351 register data pins without a hold path
    FAIL netlist_shift_fast: 360 of the 16684 hold endpoints that sign-off times have no hold path, such as s_axi_arready; 8428 of 24351 register data pins without a hold path

No new layout was made, so the layout pictures of the releases stand.

``netlist_shift_slow`` passes too, with every setup endpoint timed (1,046.4
against 1,046.4 ps for release 1.2, 957.7 against 957.7 ps for release
1.4). In release 1.4's shift session at FF, a probe by hand found the 8,124
pins still without a hold path to be the scan multiplexers' 7,837 ``SE``
pins, 284 SRAM pins that the constraints hold constant, the two reset
synchronizers' first stages, which have no hold check, and one register
with a tied input.

Views
-----

Against run r35's, each release's shift constraints are new, and every other
view is as before but for the date in the SPEF header, which changes the
SPEF's md5 in every build; the GDS files differ in their time stamps alone
(KLayout's layout comparison finds them equal):

.. list-table::
   :header-rows: 1

   * - release
     - shift constraints
     - r35
     - r36
   * - 1.2
     - ``fprs_shift.sdc``
     - f690997a…
     - e9e456bf…
   * - 1.3
     - ``fprs_shift.sdc``
     - 26f22c11…
     - b03ae13f…
   * - 1.4
     - ``fprs_lp_shift.sdc``
     - 7cb1be64…
     - a879ead0…
   * - 1.5
     - ``fprs_shift.sdc``
     - f690997a…
     - e9e456bf…
   * - 1.6
     - ``fprs_shift.sdc``
     - f690997a…
     - 16207e43…

Apart from the held pins and their comment, each shift file is as before,
its reference register included.

CI (``.ci/run``) passed 32 of 32 steps on a clean clone of commit 4d7075b
with an empty HOME in 694 s, beside this run.
It passed 32 of 32 again on a clean clone of commit 983c57c, which changes
documents only, in 749 s with nothing else running.
