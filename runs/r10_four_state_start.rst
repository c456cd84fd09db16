r10: four-state start of the core reset sequencer
=================================================

Bench run ``test=start`` failed in four-state simulation from an all-X start,
while it passed from a random two-state start and in Verilator. All core
outputs were still unknown when the model became known::

    mismatch at cycle 65: disp_ready is ...X, model ...0
    mismatch at cycle 65: pipe_hold is ...X, model ...0
    BENCH FAIL: outputs differ from the model (cycle 65)

The run gives both resets at their minimum length, ``rst_n`` for 2 core
cycles. From an unknown state the core reset sequencer reaches its reset
state only through the forced reset after six low cycles of its
synchronizer's output, which is why the specification asks for 16 core
cycles at power-up. After the short pulse ``u_core_reset_seq.quiet_q`` stayed
unknown and ``core_reset`` was never a known 1. No core register was reset,
and ``disp_ready``, the holds and the operand ports stayed unknown through
``core_run_next`` and ``core_stop``. The second pulse of the run starts from
that state and cannot clear it either.

Part of this X is real. The cycle in which the reset acts depends on the
start state (from run it comes after the five stop cycles, from reset or
quiet at once), so no cycle has a known reset. The rest is pessimism. A
sweep of all 65,536 start states of the synchronizer and the sequencer in
the simulator, with the run's 2-cycle pulse, reached the reset state by
cycle 8 and run by cycle 17 from every start and stayed in run. Without the
pulse, 2,048 starts never reset, so the sweep does tell the two apart. The
simulator still holds ``quiet_q`` unknown after cycle 17, because it feeds
back to itself through ``go_quiet`` (``quiet_q && !quiet_done``), while in
two states either value ends at 0 within eight cycles.

The same runs showed an optimistic path. ``stop_count_q`` and
``quiet_count_q`` were loaded in if statements, and an if takes its else
branch on X, so both counters read 0 from the first edge. ``in_stop`` then
read 0, and in the first cycle with the synchronizer's output high
``core_reset`` read a known 0 while the start state was unknown. The RTL
assertions are written as ``(reset !== 1'b0) || ...`` so that they rest
while the reset is unknown, and the false 0 opened them on an all-X core.
In ``test=start`` they fired from 6.116 ns (9,002 failures). In the
four-state check, whose bench holds ``rst_n`` high for the first half
cycle, they fired at 3.892 ns, among them "pipe 0 granted while a latency
change is pending" (``fprs_latency``) and "multiply pipe reads an entry with a
capture write pending" (``fprs_payload``), and the check failed although its
bench printed ``BENCH PASS``.

Fix
---

The two counters of ``fprs_core_reset_seq`` now load through a select, so an
unknown start leaves them and ``core_reset`` unknown until the forced reset.
No reset was added and the two-state logic is unchanged, which the equivalence
commands of Yosys proved for the module (26 of 26 points). Synthesis with this
change alone gave 45,357 cells against 45,037, with 7,833 registers and the
clock met by the estimate in both, so the layout was rebuilt (run r11). The
four-state check now runs with the RTL assertions on.

``test=start`` can pass from all-X only if the testbench gives the power-up
reset of the specification when its ports are still unknown after the
minimum-length resets, which happens in four-state runs alone. The
testbench now does so, and it also keeps the design's assertions off until
its first reset has acted. Its loops and checks after the reset compare
with ``===``, so that an unknown output no longer passes them. The results
with that testbench are in the last column.

The sweep of every start state is kept as ``make reset-sweep``. It passes
with the pulse and fails, as it must, without it.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - counters through a select
     - and the changed testbench
   * - ``test=start``, four states from all-X
     - FAIL at cycle 65, 9,002 assertion failures
     - FAIL at cycle 65, no assertion failure
     - PASS, power-up reset given, no assertion failure
   * - other 11 bench runs, four states from all-X
     - PASS
     - PASS
     - PASS
   * - four-state check, assertions on
     - FAIL, 155 assertion failures at 3.892 ns
     - PASS, cycles 18 to 676 checked, 456 issued
     - (not run)
   * - four-state check without a reset
     - fails as it must
     - fails as it must, ``BENCH FAIL: control outputs unknown after reset``
     - (not run)
   * - ``--only design,bench`` (Verilator)
     - PASS
     - PASS, 15 of 15 items
     - all 12 runs PASS

Open
----

From a random two-state start the RTL assertions can fire at the first edge,
before any reset, because the sequencer may start in run with
``core_reset`` at 0. In Verilator ``test=start`` failed that way with
random starts 1, 2 and 8 and passed with 3 to 7 (the design's entry uses 3),
and in the simulator two of three two-state starts failed the same way.
Only the bench can hold the assertions off until the first reset, and the
changed testbench passed all of these starts.

Coverage, mutants, gate-level runs and the layout on the change were run
with the closure sign-off of run r11.
