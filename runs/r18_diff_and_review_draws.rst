r18: a register diff that ends on a proof, and the verification left open
=========================================================================

Release 1.2's design is unchanged in this run: no RTL, layout script or view
changed, and the layouts of release 1.1 and of the ECO rebuild byte for byte
(run r19). The register diff of the ECO, the testbench, the proofs and the
build rules changed.

Register diff
-------------

Two builds of commit 2e1b25f from clean clones, each with a new, empty build
folder and nothing else running on the machine, failed at
``build/eco/changed_registers.txt`` before either configuration was signed
off::

    eco diff: attempt 1 left 693 points undecided       (second build: 622)
    eco diff: attempt 2 left 805 points undecided       (second build: 666)
    eco diff: attempt 3 left 4018 points undecided      (second build: 516)
    FAIL eco diff: the list of differences was cut short, 4018 points undecided

The equivalence tool's report of such a run ends with ``end: fail`` and
``why: the designs differ at u_regs.count_pending_q[4]:data in frame 1``, with
``differences_truncated: true``. The search stops at the first frame in
which a compare point fails. The points that its threads had not decided by
then are left undecided, and how many depends on the timing of the threads,
not on the load. r17 and the README had put it down to load, and r17 needed
all three attempts. The tool's point sweep (``search: points``) was tried
as well. It named the seven registers with no point undecided, but it ends
with no answer (exit 2), which cannot stand as a result.

The diff now runs in rounds. A failing round adds the registers whose
differences it proved to a cut list. The next round drives the data pins of
those registers, in both netlists, from one new input each, so that they
compare equal while every other point is compared as before. The diff ends
with the round that proves the two netlists equal with the listed registers
cut (exit 0, all 16,967 compare points compared, no point undecided). Each
listed register therefore has a proved difference, and every other point is
proved equal. The three attempts are gone. With both netlists the same
(fault ``eco_patch_lost``) the first round is equal with nothing cut, and
the diff fails with ``FAIL eco diff: no register differs``.

``make eco-diff-repeat`` runs the diff a given number of times, a given
number at once, and fails unless every run ends with the first run's list.
On commit b4949ee:

.. list-table::
   :header-rows: 1

   * - runs
     - beside them
     - rounds
     - points left undecided by failing rounds
     - result
   * - 10 in a row
     - mutant and bench runs of other work
     - 2 in each run
     - 0, except 466 in the first round of run 8
     - the same 7 registers in all 10, last round equal
   * - 28, in 7 batches of 4 at once
     - a full layout run from the floorplan, 8 threads (load 22 to 39)
     - 4 in 24 runs, 5 in 4
     - 3,804 to 16,964 in the first round, 3,285 to 3,995 in some later ones
     - the same 7 registers in all 28, last round equal

A failing round under that load often proved only three to five of the
seven registers, and the rounds after it proved the rest. The layout run
beside them took 221 s and wrote release 1.1's final DEF byte for byte
(4d07414f…).

Review draws
------------

The mutants check ran with ``--seed 2``, ``3`` and ``4`` on both
configurations, each with its own ``--out``, on commit 2e1b25f's RTL and
testbench. The draws of the two configurations are the same, mutant for
mutant, because the patched RTL differs only in the counters. Each draw
passed its bars, and the survivors were:

.. list-table::
   :header-rows: 1

   * - seed
     - mutant
     - place
     - change
     - why no earlier run caught it
     - now
   * - 2
     - 5
     - ``fprs_wakeup``, ``u_wakeup.g_history[1].kill1``
     - stuck at 0, so the multiply broadcast at τ = 1 keeps its
       insertion-valid bit when the dispatch register holds its tag as a
       destination
     - the clear shows only when a tag is given to a new producer while the
       old broadcast is at τ = 2 or less, before the old result reaches its
       port, which the rename contract does not allow and the testbench's
       rename never did
     - caught by ``test=insertion`` (``test_reused_tag``), which breaks the
       rename rule on tag reuse on purpose while keeping the port contract
       that the model checks
   * - 2
     - 19
     - ``fprs_select``, ``u_select.older[376]`` (entry 56 against entry 5)
     - stuck at 1, so entry 56 is never older than entry 5 in entry 5's grant
     - entries are allocated lowest free first, so no run made a
       high-numbered entry older than a low-numbered one that requested
       beside it
     - caught by ``test=directed`` (``test_age_order``)
   * - 2
     - 106
     - ``fprs_station``, ``u_station.g_source[64].timer_next`` (entry 32,
       source 1)
     - ``timer_q != 7`` stuck at 1, so a late source at timer 7 wraps to 0
     - no output changes: an allocated, ungranted entry's late source is
       captured by timer 6 (pipe) or 3 (load), and only a free or granted
       entry reaches 7
     - proved, ``make proof-mutant106``
   * - 3
     - 11
     - ``fprs_latency``, ``u_latency.pending_q[0]``
     - reset value 1 instead of 0
     - no output changes: the bit is high only in reset cycles after the
       first and in the first quiet cycle, where it loads the reset latency
       and clears, and no request is performed in those cycles
     - proved, ``make proof-mutant11``
   * - 3
     - 12
     - ``fprs_axi_reset_seq``, ``go_reset``
     - ``release_q`` stuck at 0, so a synchronizer output seen low in the
       quiet state no longer returns the sequencer to reset, and the ready
       outputs rise for one ``axi_clk`` cycle inside an AXI reset
     - no run raised ``axi_rst_n`` for exactly one ``axi_clk`` edge between
       two resets
     - caught by ``test=reset`` (``test_axi_reset_gap`` and the check in
       every cycle of every run that no ready or response output is high
       unless ``axi_rst_n`` was high at the third and fourth ``axi_clk``
       edge before)
   * - 3
     - 108
     - ``fprs_station``, ``u_station.g_source[72].producer_next`` (entry 36,
       source 1)
     - the waiting state's case match stuck at 1 in the producer's logic
       alone, so a broadcast of the source's tag overwrites its producer when
       the source is woken or late
     - no output changes while rename keeps its contract, since a second
       broadcast of one tag comes at least 8 unheld cycles after the first
     - proved under the assumption that two broadcasts of one tag are at
       least 7 unheld cycles apart, ``make proof-mutant108``; the step from
       the rename contract to that assumption is argued, not proved
   * - 4
     - 109
     - ``fprs_wakeup``, ``u_wakeup.line_valid_q`` (multiply delay line,
       stage 4)
     - reset value 1 instead of 0
     - no output changes: the false multiply broadcast is in the history in
       quiet cycles 6 to 8 (or in the reset cycle after quiet cycle 5), when
       no entry has been written since the reset, none is written and the
       dispatch register is empty; it can wake sources of free entries,
       whose fields every entry write sets
     - proved, ``make proof-mutant109``

The tests and proofs of the table went in, and the same draws ran again on
commit 934f1aa's files. With no mutant on, every run passed on both
configurations (design 14 of 14, bench 15 of 15 and coverage 3 of 3 items),
with the twelve runs at 2.3 s of simulation on release 1.1 and 3.0 s on the
patched copy (2.8 s before). ``test=directed`` now runs 14,064 cycles (2,605
before), ``test=insertion`` 6,121 (5,821), ``test=reset`` 4,853 and 4,750
(4,242 and 4,262) and ``test=axi`` about 23,980 on the patched copy.

.. list-table::
   :header-rows: 1

   * - draw
     - before: caught of 30, of 20 in control
     - survivors
     - after
     - survivors
   * - ``--seed 2``
     - 28, 19
     - 5, 19, 106
     - 30, 19
     - 106 (proved)
   * - ``--seed 3``
     - 28, 19
     - 11, 12, 108
     - 29, 19
     - 11 (proved), 108 (proved under an assumption)
   * - ``--seed 4``
     - 30, 19
     - 109
     - 30, 19
     - 109 (proved)
   * - default
     - 30, 19
     - 98
     - 30, 19
     - 98 (proved)

The figures are the same on both configurations. The sign-off command still
lists the proved mutants as survivors, because its own proof step cannot
decide them within its minute: mutant 106 needs the capture guarantee of the
issue units, and mutant 108 the rename contract. The proofs took 118 s
(mutant 98), 23 s (11), 165 s (106), 407 s (108) and 683 s (109), and each
bad variant failed as its case says. Mutant 109's four lemmas (the wakeup
unit in the whole block, the dispatch unit, the station, and the issue and
capture units as readers) are combined by an induction over cycles that its
README writes out, as for mutant 98. A single lemma over the whole block did
not converge in about ten minutes. They ran on the frozen RTL only. The patched copy
changes only the counter logic of ``fprs_regs``, which lies outside the
logic that their lemmas follow, and they were not run on it.

Mutant 5 is caught only by a test outside the rename contract, and under the
contract it is not proved to change nothing. The age test covers every entry
older than each lower-numbered one, and the opposite order only for
neighbours in the full-station runs, so a mutant that holds ``older[b][a]``
at 1 for a high entry b could still survive a later draw. The testbench
never lowers ``rst_n`` in the core sequencer's quiet state, and the
specification gives no minimum time between two reset pulses.

Counter states
--------------

Three tests were added to the patched testbench, after ``test_saturation``
in ``test=axi``. They follow the interface specification (Registers, and
Where requests meet): a write takes effect at the end of its cycle, a counter
counts each cycle in which its event happens with counting enabled, a request
is performed two core cycles before its response is first presented, and
every reset cycle clears the counters.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - on release 1.1's RTL
   * - ``test_saturation_enable``
     - every counter written 0xFFFF_FFFF and 0xFFFF_FFFE with counting off,
       events arriving, then counting on
     - the same with counting off; counting on again fails:
       ``counting on again: counter 020 read 000001e4, expected ffffffff``
   * -
     - counting cleared by a write back to back with a read of ``CYCLES`` at
       the limit (the write's own cycle still counts)
     - fails: ``CYCLES written ffffffff then counting off, read 00000005,
       expected ffffffff``
   * -
     - counting set at the limit (the write's own cycle does not count)
     - fails: ``CYCLES written ffffffff with counting off then on, read
       00000004, expected ffffffff``
   * -
     - 24 toggles of the enable with all seven counters at the limit
     - fails: ``enable toggled at the limit: counter 020 read 00000106,
       expected ffffffff``
   * - ``test_saturation_stop``
     - ``CYCLES`` and ``DISPATCH_STALLS`` written 0, 1, 5 and 6 below the
       limit and read, with a core reset at 16 offsets; the testbench follows
       the core sequencer and the events at the ports in each cycle and
       computes the exact value of each read
     - reads performed in the stop state fail: ``counter 020 written ffffffff,
       read across a core reset at offset 9: 00000004, expected ffffffff``;
       reads at or below the limit and after the reset read the same
   * - ``test_saturation_resets``
     - seven core resets with every counter at the limit, each followed by a
       read in the first cycle after it; the read must be on the port when
       ``arready`` rises, and reads ``CONTROL``, the latencies and four
       counters exactly
     - the same: a core reset clears the counters in both releases
   * -
     - seven AXI resets with every counter at the limit, each followed by a
       read in the first cycle after it; the counters keep 0xFFFF_FFFF, and
       ``CONTROL`` and the latencies keep their values
     - fails: ``counter 020 read first after an AXI reset at the limit:
       00000040, expected ffffffff``

On release 1.1's RTL the whole testbench already fails at
``test_saturation``, so each new test was also run alone there, with the
model comparison left running, to see its own check fail. ``test=axi`` now
ends at about 23,980 cycles (11,717 before), and its watchdog was raised
from 24,000 to 36,000 cycles.

Two of the states cannot be seen at the ports as the testbench sees them.
A read issued before a stop is performed in the first stop cycle at the
latest, and returns what was counted up to the end of run, and the reset
state then clears every counter. Holding at the limit in the stop state is
therefore checked only through a read performed in the first stop cycle. An
RTL that stopped counting in the stop state would pass. The quiet state
always starts from the reset value and performs no request, so the limit
cannot be reached there, and the test checks instead that counting in quiet
is exact. Grants and captures are not visible at the ports in their own
cycle, so after a core reset ``ISSUED_ADD``, ``ISSUED_MUL`` and ``CAPTURES``
are checked against an upper bound only. The interface specification gives
the cycle in which a ``CONTROL`` write changes counting only through the two
rules above; a row in Where requests meet now states it.

Stages that follow content
--------------------------

The ECO's stages (the changed registers, the derived cells, the copies of the
release's floorplan and chains, the change report, the GDS, the supply
sources and the pictures), the hand-off's views and checks, synthesis and the
equivalence reference now each depend on a sum of their inputs, which is
rewritten only when the sums differ, as the layout stages already did. The
date test on the ECO's final DEF and the removal of files before the ECO's
sub-makes are gone. The sub-makes still take the ECO's layout and copies as
old, so that the frozen flow's rules never remake them. The GDS merge and
view rules of the frozen flow keep their date prerequisites beside the new
sums, and a sub-make that takes the flow's scripts as old reaches them, so
that the layout stages, whose sums include the flow's make file, are not
laid again in every build folder.

The cases were run in a working build folder that held a complete build of
release 1.2:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - time
     - redone
   * - a new checkout (every committed file touched)
     - ``make -n signoff``
     - 26 s
     - sums alone; no layout stage, GDS merge, synthesis, diff, view or
       sign-off run
   * -
     - ``make`` of the frozen GDS, supply sources and ``eco-layout``
     - 3 s
     - the patched copy's refresh; no stage
   * -
     - ``make handoff``
     - 189 s
     - the four netlist checks (their sums were new in that folder) and the
       manifest
   * - a comment added to the constraint writer of the views, the ECO's DEF
       unchanged
     - ``make handoff``
     - 169 s
     - the two constraint views (1 s each), the manifest and the four
       netlist checks that read them; no LEF, Liberty, arrival, SPEF, GDS,
       slice report or layout stage
   * - the comment removed
     - ``make handoff``
     - 166 s
     - the same set, back to the committed constraint views byte for byte
   * - nothing changed
     - ``make handoff``
     - 11 s
     - the check summary alone

The first dry run in that folder, before the change, ran both sign-off runs
for real, because they shared one shell line with calls of make, which
``make -n`` runs. Each step of the sign-off target is now a line of its own.
The faults of both configurations passed afterwards (``--only faults``, 3 of
3 and 4 of 4). A second ``make signoff`` on a new checkout of an existing
build folder is in run r19.
