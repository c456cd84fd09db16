r34: release 1.4 laid out again with its output hold margin
===========================================================

The derivative's functional constraints gave every output the minimum delay
``+OUTPUT_HOLD_MARGIN``, and the derivative's make file sets that margin to
25 ps for every layout stage. A positive ``set_output_delay -min`` is taken
from the hold requirement, so the clock tree, global route and last repair
stages, which repair hold to the flow's 25 ps margin, held each output only
to its budget, and the 25 ps that the documents named were never applied.
The input margin was written as a negative minimum delay, as it should be.
Commit 20c297d writes the output margin the same way. Sign-off and the
views time the budgets as written, as before.

Two builds ran on this machine at 8 threads:

- before: a clean clone of commit 8edaff3, release 1.4's layout of run r26,
  which came out byte for byte (synthesized netlist 3c4f85d5…, final DEF
  17863c10…, final netlist d1f40d6b…), with its hand-off;
- after: commit 20c297d, with ``make lp-handoff``, ``make lp-checks``,
  ``make lp-handoff-check-bad``, ``make lp-leakage``, ``make lp-image``,
  ``make lp-output-hold`` and ``signoff run signoff/fprs_lp.toml --record``
  on commit ccda84e, which adds the output hold figures and changes no
  design file, constraint or layout script.

The synthesized netlist and the placement are the same in both (place DEF
299229d0…), because the output's minimum delay does not steer placement.
From the clock tree on the layouts differ. The new final DEF's md5 is
e9fb7ca3…, and the final netlist's 9ccdf1b1….

Layout
------

::

    cts: after repair: setup at slow 35.8 ps (total 0.0), hold at fast 24.4 ps (total 0.0), hold at slow 47.7 ps, 50642 cells, 8546.2 um2
    grt: 0 gcell edges over capacity after repair
    grt: after repair: setup at slow 45.2 ps (total 0.0), hold at fast 25.0 ps (total 0.0), hold at slow 54.1 ps, 51648 cells, 8649.3 um2
    route: 0 violations left by the router
    final: setup at slow 75.9 ps (total 0.0), hold at fast 25.9 ps (total 0.0), hold at slow 61.0 ps, 52350 cells, 8703.9 um2
    final: clk at slow, 7682 registers (5750 gated), insertion 193.8 to 242.5 ps, spread 48.7 ps, mean 211.3 ps gated and 214.9 ps free-running
    output hold: worst at fast 52.0 ps at mul_iss_src1_data[77], against the budget, in build/fprs_lp/final.odb
    output hold: worst at slow 114.1 ps at mul_iss_src1_data[77], against the budget, in build/fprs_lp/final.odb

The two ``output hold`` lines are ``make lp-output-hold``: the final
database and extraction, timed with the functional constraints as sign-off
reads them, so the figure is against the budget. The repair's 25 ps hold
margin and the 25 ps output margin add up to the 50 ps that every output
now meets at FF in the layout's own timing.

Sign-off
--------

``signoff run signoff/fprs_lp.toml --record`` wrote the derivative's rows of
``runs/signoff.csv``::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       13 of 13 items passed
    PASS  goals        4 of 4 items passed
        pass power_mw : 21.945 (at most 22)
        pass die_area_um2 : 14758 (at most 15520)
    figures: synth_cells=40391 die_area_um2=14758 core_area_um2=14227 cell_area_um2=7299.4 wire_length_um=4.632e+05 power_mw=21.945
             period_ns=1.111 setup_slack_ns=0.081197 hold_slack_ns=0.022742
    SIGNOFF PASS fprs_lp: 31 passed; not applicable: antenna, levels, record

A first run of the same command had failed only its frozen check, because
the build folder did not yet hold release 1.2's final DEF, which that check
compares with; ``make eco-layout`` made it, and the run above followed.

Sign-off's worst hold, +22.7 ps at FF, runs from
``u_dispatch.kept_source_data_q[150]`` to an SRAM's write data. The
layout's own worst hold over every path was +25.9 ps, so its extraction gave
this path at least that much.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (r26's layout, rebuilt here)
     - after (r34)
   * - worst output hold at FF against the budget, layout's own timing
     - +23.0 ps at ``add_iss_src1_data[18]``
     - +52.0 ps at ``mul_iss_src1_data[77]``
   * - worst output hold at FF against the budget, sign-off (func; shift)
     - +40.1 ps; +41.3 ps, both at ``add_iss_src2_data[25]``
     - +57.9 ps; +55.9 ps, both at ``s_axi_wready``
   * - hand-off harness at FF, worst output hold
     - +1.1 ps at ``add_iss_src2_data[25]``
     - +20.3 ps at ``s_axi_wready``
   * - hand-off harness at FF, worst hold over all ports
     - +1.1 ps at ``add_iss_src2_data[25]``
     - +6.9 ps at ``ld_data[61]``, an input
   * - sign-off setup WNS at SS; hold WNS at FF
     - +0.088 ns; +0.025 ns
     - +0.081 ns; +0.023 ns
   * - cells placed; after synthesis
     - 51,741; 40,391
     - 52,344; 40,391
   * - workload power at TT, against at most 22.0 mW
     - 21.872 mW
     - 21.945 mW (clock tree and gates 3.55, registers 4.89, combinational 4.18, SRAMs 9.33, leakage 0.050)
   * - leakage at SS and 100 C (layout's own report, an estimate)
     - 0.347 mW
     - 0.344 mW
   * - clock skew over every sink; slowest clock pin edge at TT
     - 55.2 ps; 49.3 ps
     - 49.2 ps; 50.0 ps
   * - port registers from their mean arrival at SS
     - within 25.0 ps
     - within 25.3 ps
   * - IR drop, VDD and VSS
     - 0.64%, 0.66%
     - 0.63%, 0.62%
   * - SLVT share
     - 4.1% (2,107 of 51,741)
     - 4.0% (2,074 of 52,344)

The "before" figures of the layout's own timing, sign-off's output hold
and the harness are from the rebuilt r26 layout (``lp/output_hold.tcl`` and
``make lp-handoff`` on commit 8edaff3; that harness's worst hold over all
ports was at an output, so it is also its worst output hold), and the rest of
that column is r26's. The margin cost 603 placed cells and 0.073 mW,
which leaves 0.055 mW below the power goal.

Project checks
--------------

``make lp-checks`` passed: the floorplan and scan targets, the slice
registers (1,312 at 0.000 um, result to operand +691.8 ps), 4.0% SLVT, the
scan shift through all 16 chains with every functional gate enable at 0 and
its failing case (one test enable tied off fails chains 6, 7 and 12), the
four-state check and the register diff against release 1.2 (492 registers
of the six listed words, 4 of the derivative's own, 7,341 equal).
``make lp-handoff-check-bad`` passed: every damage of the views was found.

``make lp-handoff`` failed one of its checks, which stays in as a miss::

    pass harness_func_fast: func budgets met, setup 330.5 ps at ld_data[41], hold 6.9 ps at ld_data[61], outputs' hold 20.3 ps at s_axi_wready
    pass netlist_func_fast: worst hold 22.7 ps, sign-off 22.7 ps, off by 0.0 ps, every port constrained
    pass harness_shift_fast: shift budgets met, setup 1161.4 ps at rst_n, hold 6.9 ps at ld_data[61], outputs' hold 20.3 ps at s_axi_wready
    FAIL netlist_shift_fast: worst hold 25.3 ps, sign-off 22.7 ps, off by 2.6 ps, every port constrained, over 2%

The other checks of the hand-off passed. The check times the hand-off
netlist, parasitics and shift constraints with the kit's Liberty, as a chip
would, and compares the worst hold with sign-off's shift figure. Sign-off's
worst shift path is the SRAM write data path above, launched by a register
behind the clock gate ``clockgate$_395``, and the hand-off session finds no
path from that register at all. The kit's integrated clock gate carries a
``when`` condition on its clock arc, and with ``scan_en`` held at 1 the
timer drops that arc, as the probe below shows by removing the condition, so
the registers behind the gates launch and capture nothing in shift. A probe run by hand (not in the tree) timed the hand-off
netlist and shift constraints at FF twice: with the kit's Liberty, 20,276
of the 24,363 register data pins had no hold check; with a copy of the
kit's sequential Liberty without those ``when`` lines, 8,124 had none (the
functional data pins, which shift holds off) and the worst hold was
+22.74 ps at the same SRAM pin, as sign-off gives. On the r26 layout the
check passed within its 2%: sign-off's worst shift path (25.1 ps, a scan
hop between registers behind clock gates) was missing from the
hand-off session too, and the next one was 0.4 ps from it. The shift views
are written by the same timer from the same Liberty, so the shift arcs of
ports whose paths start or end at gated registers are likely missing from
them as well; that was not measured. The functional timing is not affected,
as ``netlist_func_fast`` shows. The
mend is outside this change, because it would change the shift views of
every release; it is listed in the README's open items.

Correction (run r36): the shift views are written in the layout tool with
``scan_en`` free, and that tool's timer keeps the gate's arc, so they carry
the shift arcs of every port, and ``liberty_shift_slow`` and
``liberty_shift_fast`` pass. What left the gated registers untimed was the
shift constraints, which held ``scan_en`` at its port, read with the
hand-off netlist in OpenSTA's ``sta``. The 8,124 pins without a hold check
are the scan multiplexers' 7,837 ``SE`` pins, 284 SRAM pins that shift
holds constant, the two reset synchronizers' first stages and one register
with a tied input, not the functional data pins. Run r36 holds ``scan_en`` at its
loads instead and leaves the gates' test enables free.
