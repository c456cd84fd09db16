r01: cell count against ENTRIES
===============================

Synthesis at 1.111 ns and the slow corner, LVT and SLVT, with registers kept
by name, was run on the RTL of commit 5fb036e for four station sizes, by
overriding the top-level parameter in a copy of the synthesis script.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - cells
     - registers
     - cell area (um2)
   * - 32
     - 26,591
     - 4,785
     - 4,982
   * - 48
     - 35,813
     - 6,185
     - 6,161
   * - 56
     - 40,535
     - 6,981
     - 6,835
   * - 64
     - 49,572
     - 7,841
     - 7,786

The station, its age matrix and its wakeup compare grow with ENTRIES; the
bypass, payload and control port do not. 64 is the value in the accepted
range nearest 50,000 cells, so the RTL's default was set to 64. The payload
SRAMs have exactly 64 rows, so every row is used. The worst slack printed by
synthesis (−0.21 to −0.61 ns) is by ideal clocks with wires estimated from
fanout alone, before buffering, and was not used to judge timing; its layout
estimate at 64 entries meets 1.111 ns with 1 ps to spare.

Two earlier runs at 56 and 64 entries, started side by side on a busy
machine on the RTL just before commit 5fb036e, gave 41,244 and 45,347 cells; the
rerun above, one size at a time, gave the figures in the table, and those
are the ones recorded. The difference was not explained.
