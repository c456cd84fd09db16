r11: findings R21 to R26 closed, signed off again at the frozen outline
=======================================================================

Six faults were found in the layout signed off in run r08 (design review, rows
R21 to R26). Each was fixed at its cause or decided with a proof, and the
block was rebuilt from an empty build folder on commit 50044d5 and signed off
again with ``make signoff SIGNOFF_FLAGS=--record``, which also renewed
``runs/signoff.csv``. The locked limits now hold the die area to the frozen
outline, and the floorplan takes its die from the flow settings instead of the
netlist's area. The command ended::

    SIGNOFF PASS fprs: 30 passed; not applicable: frozen, antenna, levels, record
    pass proof-mutant98: mutant 98 changes no output
    every damage was found

and all project checks passed: the floorplan and scan targets (``die`` and
``utilization`` 50.1% included), slice displacement, the SLVT share, scan
shift through all 16 chains with the SRAM model's check on, the four-state
check with the RTL's assertions on, the reset sweep, the rename contract
case, the mutant proof, and the hand-off views with their bad case. The
record check is not applicable in a run that writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r11
   * - setup WNS, func SS
     - +0.059 ns
     - +0.070 ns
   * - setup WNS, func TT / FF
     - +0.206 / +0.281 ns
     - +0.295 / +0.336 ns
   * - hold WNS, func FF
     - +0.020 ns
     - +0.025 ns
   * - hold WNS, func SS / TT
     - +0.050 / +0.032 ns
     - +0.060 / +0.040 ns
   * - shift mode, setup SS / hold FF
     - +1.061 / +0.020 ns
     - +1.052 / +0.025 ns
   * - die area (goal at most 15,520 um2)
     - 15,520 um2
     - 15,520 um2
   * - cells after synthesis, SRAMs included
     - 45,251
     - 45,351
   * - cells placed
     - 53,086
     - 54,725
   * - cell area
     - 7,339 um2
     - 7,429 um2
   * - SLVT share
     - 1.5%
     - 2.0% (1,069 cells)
   * - power in the workload (estimate)
     - 26.7 mW
     - 26.8 mW
   * - IR drop VDD / VSS (estimate)
     - 0.60% / 0.68%
     - 0.64% / 0.66%
   * - clock-pin slew at TT
     - 30.4 ps
     - 29.7 ps
   * - port registers from their mean, func SS
     - 10.5 ps
     - 5.5 ps
   * - slice registers off their sites, result to operand
     - 0 of 1,312, +0.669 ns
     - 0 of 1,312, +0.698 ns
   * - line and branch coverage
     - 99.6%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20, 98 proved to change no output
   * - timed endpoints, all modes
     - 41,216
     - 33,382

The worst paths at sign-off::

    setup func SS  +0.070  u_wakeup.ld_wake_tag_q[0] -> u_station.granted_q[37]
    hold  func FF  +0.025  u_wakeup.line_tag_q[31] -> u_station.dst_q[75] (scan input)
    hold  shift FF +0.025

The worst setup path is now the wakeup-select loop through the load
broadcast, and the counter reads of the control port, which were the worst
in r08, no longer bind. The worst hold paths are scan links between neighbouring registers.

What each finding changed
-------------------------

- R21, SRAM enables in shift. The SRAM wrapper holds the read and write
  enables low while ``scan_en`` is high. The scan shift simulation now runs
  with the SRAM model's read-write check on, and its new bad case, a netlist
  with ``scan_en`` cut from the five gates in front of the enables, fails on
  that check.
  The gate is timed in ``func`` on every enable path into the SRAMs (the
  worst, from ``u_dispatch.port_valid_q``, had +0.060 ns by the flow's final
  timing), and the layout's repairs, which leave ``scan_en`` free, also timed
  it from ``scan_en`` (+0.061 ns).
- R22, synthesis repeats (run r09). Synthesis and placement write the same
  netlist and DEF at any thread count and load. The two r01 figures came
  from different RTL text.
- R23, four-state start (run r10). The core reset sequencer's counters load
  through a select, the four-state check runs with the RTL assertions on, and
  the testbench gives the power-up reset where a four-state start leaves its
  ports unknown.
- R24, mutant 98. Proved to change no output (``make proof-mutant98``). The
  sign-off command still lists it as a survivor, within the bars, because the
  proof it runs gives up after about a minute.
- R25, logic in front of the port registers. The insertion-valid compare
  was taken off the result, load and announcement input registers, so each
  of those registers has only the hold enable and the quiet-state clear in
  front of it. The testbench checks the rename contract in every cycle, and
  ``make contract-bad`` shows the check failing.
- R26, keep-out in the LEF. The LEF is cut open over the keep-out on M1 to
  M5 and the implant layers, and the view check holds that.

Two flow changes came with the rebuild. The ECO stage repairs setup to a 60 ps
margin on extracted wires, and every hold repair works to 25 ps, so that the
margins of r08 hold after sign-off extracts the layout again (a trial with the
setup margin at global route made that repair worse, −0.040 ns on the wakeup
path, and it was left at the ECO alone). The make variable that leaves
``scan_en`` free for the layout's repairs had reached the sign-off command
too, so r08 timed ``func`` with ``scan_en`` free. Only the layout stages see
it now, and sign-off holds ``scan_en`` at 0 in ``func`` as the specification
says. That removed the scan paths from ``func`` (the fall in timed endpoints).
A sign-off timing run on the r08 layout with ``scan_en`` held gave the same
worst setup and hold as before.

Hand-off views
--------------

``make handoff`` on this layout passed every item of the view check::

    pass liberty_slow: 1020 ports within 2% or 5 ps, worst gap 0.5 ps
    pass liberty_fast: 1020 ports within 2% or 5 ps, worst gap 0.2 ps
    pass harness_slow: budgets met, setup 147.6 ps, hold 31.6 ps
    pass harness_fast: budgets met, setup 328.9 ps, hold 14.8 ps
    pass netlist_func_slow: worst setup 70.1 ps, sign-off 70.1 ps
    pass netlist_func_fast: worst hold 25.5 ps, sign-off 25.5 ps
    pass lef_keepout: nothing on M1,M2,M3,M4,M5 over the keep-out

Over the keep-out the block routes 134 of the 219 M6 tracks and 148 of the
219 M7 tracks, and its straps cover 26 and 17 more.

Not checked, or estimates
-------------------------

The SRAM figures are estimates (typical-only view), the SRAMs have no
layout in the GDS, and the DRC deck ran on 36 of the die's 176 windows. The
view check compares the LEF's pin sides, layers and order, not exact
positions, and only copies and sums the GDS. The mutant proof holds from
the all-zero start that the mutant check uses, not from an arbitrary start
followed by a reset. The scan shift simulation runs in the simulator only.
