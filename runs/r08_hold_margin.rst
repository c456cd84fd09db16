r08: hold repaired to a 20 ps margin
====================================

Run r07 signed off with +13 ps of hold at FF, three picoseconds over the
flow's 10 ps repair margin, and its worst hold paths were scan links between
slice registers of one bit row::

    0.0129 u_bypass.mul_opnd1_q[11] -> u_bypass.add_opnd2_q[11]
    0.0130 u_bypass.add_opnd2_q[24] -> u_bypass.mul_res_q[25]

The margin of the tree, global-route and ECO repairs (``hold_margin`` in the
flow settings) was raised to 20 ps in commit ba53b7d, and the block was
rebuilt and signed off again from an empty build folder on that commit.
``make signoff`` gave::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels

with every own check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (10 ps margin)
     - r08 (20 ps margin)
   * - setup WNS, func SS
     - +0.039 ns
     - +0.059 ns
   * - setup WNS, func TT / FF
     - +0.216 / +0.285 ns
     - +0.206 / +0.281 ns
   * - hold WNS, func FF
     - +0.013 ns
     - +0.020 ns
   * - hold WNS, func SS / TT
     - +0.035 / +0.022 ns
     - +0.050 / +0.032 ns
   * - shift mode, setup / hold worst
     - +1.060 / +0.013 ns
     - +1.061 / +0.020 ns
   * - cells placed
     - 51,759
     - 53,086
   * - cell area
     - 7,211 um2
     - 7,339 um2
   * - SLVT share
     - 1.6%
     - 1.5%
   * - power in the workload (estimate)
     - 26.5 mW
     - 26.7 mW
   * - IR drop VDD / VSS
     - 0.60% / 0.68%
     - 0.60% / 0.68%
   * - clock-pin slew at TT
     - 28.9 ps
     - 30.4 ps
   * - port registers from their mean, func SS
     - 12.0 ps
     - 10.5 ps
   * - slice registers off their sites
     - 0 of 1,312
     - 0 of 1,312

The worst setup paths at SS are still the counter read paths of the control
port (+0.059 ns, ``u_regs.counter_q[1][0]`` to ``u_regs.rsp_rdata_q[25]``),
then the load tag port into the load register's valid bit (+0.064 ns), which
passes through the insertion-valid compare. The worst hold paths at FF are
again links of one bit row of the bypass band::

    0.0205 u_bypass.add_hist2_q[80] -> u_bypass.mul_hist1_q[80]
    0.0205 u_bypass.add_hist3_q[80] -> u_bypass.mul_pay1_q[79]

The larger margin also left more setup slack at SS; the cause was not
examined. The 1,300 added cells are hold buffers.
