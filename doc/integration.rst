Integration notes
=================

FPRS is delivered as one hard macro with its GDS, LEF, Liberty for the slow
and fast corners, netlist, parasitics and constraints. This page lists what
the core around it must do for the block to work as specified.

Rename contract
---------------

Counted from the cycle a in which a micro-op is accepted, and in unheld
cycles only:

- a source whose pipe result was on its result port in an unheld cycle three
  or more cycles before a is presented as ready, with its value;
- a source whose load data was on the load return port in an unheld cycle
  before a is presented as ready, with its value;
- every other source may be presented as not ready, and the block then takes
  its value from the window or from a later broadcast.

While ``disp_ready`` is low, rename keeps the presented micro-op's ready bits
and values current under the same rule. A physical tag may be given to a new
producer accepted no earlier than the cycle after its old producer presented
its result, and to a load no earlier than five unheld cycles after that
result; the block then never loads the old value into a consumer of the new
producer. Rename never
gives one tag to two producers whose results can be in flight together.

Pipes and the load unit
-----------------------

``pipe_hold`` and ``ld_hold`` are high in the same cycles. In a cycle in which
``pipe_hold`` is high, each pipe must keep every stage, so that it presents in
the next cycle exactly what it presented in this one, and it must not take the
micro-op on its operand port. In a cycle in which ``ld_hold`` is high, the load
unit must do the same for ``ld_wake_*`` and ``ld_*``. Every latency (the pipe
latency, and the three cycles from a load's announcement to its data) counts
unheld cycles.

Each pipe must present every result at the latency shown on its
``P_iss_latency`` port in the cycle in which it took the micro-op. The value
changes only while the pipe is empty, after a write of the block's latency
register has drained the pipe.

The load unit is reset by ``rst_n`` with the block and cancels every load
outstanding at the reset. A pipe may go on presenting results after a core
reset: the block ignores them for the eight cycles of its quiet state.

AXI4-Lite clock phase
---------------------

The clock controller drives ``axi_clk_en`` high in every second core cycle.
The enable goes to the block's clock gate through buffers only, and the gate
passes the edge of ``clk`` that ends the cycle in which the enable is high.
The chip's AXI4-Lite master must be clocked by the same gated edges (the same
enable, or the enable delayed by a whole number of ``axi_clk`` periods), so
that both ends of the port see one ``axi_clk``. The port's 1,110 ps budgets
assume that.

Resets
------

``rst_n`` must be low for at least 2 core cycles and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles. Either can be asserted at any time, alone or with
the other. The first reset after power-up must hold ``rst_n`` low for at least
16 core cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Dispatch opens 8 cycles after the core reset
sequencer leaves its reset state.

Power grid
----------

The block's grid ends on M7, whose vertical straps are its supply pins. The
chip's grid is assumed to cross the block with horizontal M8 straps every
20 um for each rail, VDD 5 um and VSS 15 um above the block's south edge and
every 20 um from there, connected by vias at every crossing with the block's
M7 straps. Static IR drop is signed off with
the supply sources at those crossings. A chip grid with a wider pitch must be
checked again.

Pin order
---------

Dispatch pins are on the north edge, load return and ``ld_hold`` on the west
edge, AXI4-Lite, scan, resets, ``axi_clk_en`` and ``clk`` on the south edge,
``clk`` in the middle. The east edge carries the operand ports, the result
ports and ``pipe_hold`` in bit order, bit 0 at the south. For each bit b from
0 to 81, the pins stand together in this order, from south to north:
``add_res_data[b]``, ``mul_res_data[b]``, ``add_iss_src1_data[b]``,
``add_iss_src2_data[b]``, ``mul_iss_src1_data[b]``,
``mul_iss_src2_data[b]``. The control pins of these ports follow above
bit 81. The pin script of the layout is the reference for exact positions.
