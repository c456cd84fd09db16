r02: first placement, 48 entries
================================

The first netlist (the RTL in its working state just before commit 09f2af5, 48 entries, 35,922 cells) was taken
through floorplan, scan swap, slice placement, timing-driven global
placement, scan stitching, repair and legalization.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 90.504 x 136.890 um, 50.0% at the floorplan
   * - keep-out
     - x 53.232 to 67.232, y 69.478 to 83.478
   * - SRAM stacks
     - copy 0 at x 23.51 to 31.87, copy 1 at x 37.87 to 46.23, mirrored, pin channel ending 1.0 um west of the keep-out
   * - WNS at SS after global placement
     - +0.065 ns
   * - WNS at SS after repair and legalization
     - +0.063 ns, worst path from the dispatch ready register to the free-entry pick
   * - cells after placement
     - 39,433
   * - slice registers
     - 1,312, worst displacement 0.000 um, all in bit order
   * - scan
     - 6,185 flip-flops in 16 chains of 386 or 387

A single row of 16 slice registers for each bit made the band 24 um wide,
and at this die size it ran into the keep-out on 11 bit rows and left no
room for the crossbar. The slice script was changed to place each bit's 16
registers in two cell rows of 8, which makes the band about 12 um wide and
leaves it 12.4 um clear of the keep-out. The detour of bit rows around the
keep-out is therefore not used at this size.

Hold was not repaired before the clock tree (ideal-clock hold misses of a
few ps remain, for example −8 ps at ``scan_in[7]``). The timing here is an
estimate from placement; the netlist was later resized to 64 entries.
