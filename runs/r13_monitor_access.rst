r13: monitor corridor, plain constraints and shift views
========================================================

Release 1.0 left the chip no way to its monitor in the keep-out, constraints
that only the sign-off command could read, no timing view of shift and loose
checks of the LEF and GDS (design review, rows R27 to R31). The RTL did not
change, and synthesis wrote the netlist of r12 byte for byte. The layout
changed only by the corridor and by the repairs that followed from it.

The floorplan now puts a routing blockage on M6 from the keep-out's west side
to the east edge, 18 tracks tall, in the strap gap nearest the keep-out's
centre. The LEF is cut open over it and over the six M6 strap segments above
the keep-out, which it gives as ``VDD`` and ``VSS`` pin shapes. Three trial
layouts were judged on sign-off's timing alone before the full run.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup WNS, SS
     - hold WNS, FF
     - cells, layout's count
   * - r13a
     - corridor only
     - +0.0715 ns
     - +0.0239 ns
     - 54,917
   * - r13b
     - r13a, and the ECO's hold margin raised from 25 to 28 ps
     - +0.0706 ns
     - +0.0234 ns
     - 55,755
   * - r13c
     - r13a, and the inputs held 5 ps past their budget in the layout
     - +0.0648 ns
     - +0.0253 ns
     - 55,018
   * - r13
     - r13c, and a second ECO round
     - +0.0681 ns
     - +0.0259 ns
     - 55,694

In r13a the worst hold was a port input in shift at FF::

    0.0241 Startpoint: disp_src2_data[46] (input port clocked by clk)
           Endpoint: u_dispatch.port_source_data_q[128]$_DFF_P_
    0.1082 ^ u_select.g_row[2].g_column[57].g_stored.older_q$_DFFE_PP_/CLK
    0.1241 ^ u_dispatch.port_source_data_q[128]$_DFF_P_/CLK

The input budget counts from a reference register at the mean clock arrival.
Sign-off picks it at one corner at a time, and the layout with both corners
loaded. Both picks sit at the mean, but the early arrival of sign-off's pick
at FF was 108.0 ps against 112.5 ps for the layout's, so the layout saw 28.9
ps on the path that sign-off read at 23.4 ps. Raising the ECO's hold margin
(r13b) added 838 cells and never reached those paths, so it was dropped. The
layout stages now repair input hold 5 ps past the budget (r13c), which took
the worst hold to internal paths at +0.025 ns. Its ECO ended at 58.2 ps by
its own extraction, short of its 60 ps margin, and sign-off read +0.0648 ns.
A second ECO round on the routed wires, run when the first ends short of the
margins, took the layout's figure to 60.2 ps and sign-off's to +0.0681 ns.

The full run was made on commit 56802d4 from a clean clone and an empty build
folder with ``make signoff SIGNOFF_FLAGS=--record``, in 20 minutes::

    pass corridor: M6 59.128 83.328 101.736 84.448, 18 tracks of 18, 0 supply shapes in it
    pass vt: 55688 cells, LVT 5789, RVT 49095, SLVT 804 (1.4%, at most 28%)
    pass scan: 16 chains of 489 to 490 flops shifted for 2514 cycles at 5.0 ns
    SIGNOFF PASS fprs: 30 passed; not applicable: frozen, antenna, levels, record
    pass lef_corridor: corridor M6 59.128 83.328 101.736 84.448, 18 tracks, clear of block shapes in the final DEF and the LEF
    pass lef_supply: 6 M6 strap segments over the keep-out are VDD and VSS pin shapes, none obstructed
    pass liberty_shift_slow: 1020 ports within 2% or 5 ps, worst gap 0.6 ps
    pass harness_shift_fast: shift budgets met, setup 1177.8 ps at axi_rst_n, hold 16.2 ps at disp_src1_data[56]
    pass sdc_func: plain SDC, 91 commands and queries, no variable, source or procedure
    pass netlist_func_slow: worst setup 68.1 ps, sign-off 68.1 ps, off by 0.0 ps, every port constrained
    pass netlist_shift_fast: worst hold 25.9 ps, sign-off 25.9 ps, off by 0.0 ps, every port constrained
    every damage was found

Every project check passed, and the view check passed all 29 of its items.
Its bad cases named every damage, the new ones included: a pin moved by one
track, the corridor obstructed in the LEF, a port's budget taken out of the
constraints with a variable added, and a GDS with its top cell renamed, a
stray shape and two labels moved. The floorplan check's bad case fails on
the corridor taken out. The layout repeated byte for byte the trial r13
built in the work tree (final DEF md5 4d07414f2b4a1909155fd97164b3e5b6).
``make handoff`` run alone afterwards timed sign-off's figures into
``build/signoff/handoff`` and left the whole run's report in
``build/signoff/fprs`` unchanged (same md5).

.. list-table::
   :header-rows: 1

   * - figure
     - r11 and r12
     - r13
   * - monitor corridor
     - none
     - M6, 18 tracks from the east edge, no block shape in it
   * - supply shapes for the monitor in the LEF
     - none
     - 3 VDD and 3 VSS M6 segments
   * - M6 over the keep-out: wired, strapped, free tracks of 219
     - 134, 26, 59
     - 134, 26, 59 (18 of them the corridor)
   * - M7 over the keep-out: wired, strapped, free tracks of 219
     - 148, 17, 54
     - 150, 17, 52
   * - setup WNS, func SS
     - +0.070 ns
     - +0.068 ns
   * - hold WNS, FF, both modes
     - +0.025 ns
     - +0.026 ns
   * - shift setup SS
     - +1.052 ns
     - +1.046 ns
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - IR drop VDD / VSS (estimate)
     - 0.64% / 0.66%
     - 0.60% / 0.54%
   * - power in the workload (estimate)
     - 26.8 mW
     - 26.9 mW
   * - cells placed, cell area
     - 54,725, 7,429 um2
     - 55,688, 7,510 um2
   * - SLVT share
     - 2.0%
     - 1.4% (804 cells)
   * - port registers from their mean, func SS
     - 5.5 ps
     - 7.4 ps
   * - slice registers off their sites, result to operand
     - 0 of 1,312, +0.698 ns
     - 0 of 1,312, +0.689 ns
   * - wire length
     - 436,234 um
     - 449,464 um

Setup lost 2 ps against r11. The worst path is now dispatch's source tag
register to the station's ready logic, ``u_dispatch.port_source_tag_q[1]``
to ``u_station.ready_q[83]`` (+0.0681 ns, 19 cells and 964 ps from clock to
data). In r11 it was not among the five worst paths of ``clk``, which
ended at +0.0725 ns. The layout's own extraction gives it more than the 60
ps margin of the ECO, so the loss lies in the gap between the two
extractions on this path, after the placement moved for the corridor and the
input hold buffers. Hold gained 0.6 ps. The SRAM figures
are estimates, and the DRC deck ran on 36 of the die's 176 windows.
