Integration notes
=================

FPRS is one hard macro of 101.736 x 152.550 um, placed once in each core. It
comes in two speed grades, release 1.2 for a 1.111 ns core clock and the 1.0
GHz grade for 1.000 ns, which share the outline, pins and supply shapes and
differ only in their timing views, power and inner layout. Each grade is
delivered as GDS, LEF, Liberty of the functional and shift modes at the
slow and fast corners, the routed netlist with its parasitics, plain SDC of
both modes, the SRAM's timing view, the slice script with its displacement
report and the scan chain list. The core and the chip around the block must
meet the conditions below for the block to work as specified. They are
written for a reader who places the block and does not read its RTL.

Pins
----

Signals use M4 (horizontal, on the east and west edges) and M5 (vertical, on
the north and south edges). Nothing of the block is drawn on M8 or M9.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - north
     - from west to east: ``disp_valid``, ``disp_ready``, ``disp_opcode``, ``disp_dst_valid``, ``disp_dst_tag``, ``disp_src1_tag``, ``disp_src1_ready``, ``disp_src2_tag``, ``disp_src2_ready``, ``disp_pc``, ``disp_rc``, ``disp_src1_data``, ``disp_src2_data``, each bus from bit 0
   * - east
     - from south to north: for each bit b from 0 to 81, ``add_res_data[b]``, ``mul_res_data[b]``, ``add_iss_src1_data[b]``, ``add_iss_src2_data[b]``, ``mul_iss_src1_data[b]``, ``mul_iss_src2_data[b]``; then ``add_res_valid``, ``add_res_tag``, ``mul_res_valid``, ``mul_res_tag``, the ``add_iss_`` control pins (``valid``, ``opcode``, ``dst_valid``, ``dst_tag``, ``pc``, ``rc``, ``latency``, ``src1_class``, ``src2_class``), the same ``mul_iss_`` pins, and ``pipe_hold``
   * - west
     - from south to north: ``ld_data[b]`` level with bit b of the east edge, then ``ld_wake_valid``, ``ld_wake_tag``, ``ld_valid``, ``ld_tag``, ``ld_hold``
   * - south
     - ``clk`` in the middle; west of it, from west to east: ``s_axi_awvalid``, ``awready``, ``awaddr``, ``awprot``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``arprot``, ``rvalid``, ``rready``, ``rdata``, ``rresp`` (each with the ``s_axi_`` prefix), then ``axi_rst_n`` and ``axi_clk_en``; east of it: ``rst_n``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 15

Each bit of the east edge owns six cell rows, so the result and operand pins
of one bit stand side by side with the bit's slice registers. The core should
route its operand and result buses in the same bit order. The LEF gives the
pin positions, and the view check holds them to this order.

Clocks
------

``clk`` is the core clock, 1.111 ns in release 1.2 and 1.000 ns in the 1.0
GHz grade. The AXI4-Lite port runs on ``axi_clk``,
which the block makes from ``clk`` with its clock gate. The clock controller
drives ``axi_clk_en`` high in every second core cycle. The enable goes to the
gate through buffers only, and the gate passes the edge of ``clk`` that ends
the cycle in which the enable is high. The chip's AXI4-Lite master must be
clocked by the same gated edges (the same enable, or the enable delayed by a
whole number of ``axi_clk`` periods), so that both ends of the port see one
``axi_clk``. The port's 1,110 ps budgets assume that. ``axi_clk_en`` has the
pipe results' input budget of 555 ps.

Port budgets count from the mean clock arrival at the port registers of the
block, which its clock tree keeps within 30 ps of their mean. The hand-off
constraints name the register whose clock arrival is nearest that mean at
both corners and count every budget of the clock from its clock pin.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both
are asynchronous, active low and synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at power-up
     - what it does alone
   * - ``rst_n``
     - 2 core cycles
     - 16 core cycles
     - drops ``disp_ready`` and the slave's ready outputs, resets the station, dispatch, issue, window, latency registers and counters, then ignores result, load and announcement inputs for 8 cycles; the slave holds a received request and issues it once the core runs again
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - 8 ``axi_clk`` cycles
     - drops the slave's ready and valid outputs and resets the slave; dispatch, issue and the counters go on

Once seen, each reset sequence runs to its end, so a minimum-length pulse
still stops, resets and releases every pipeline and handshake behind it.
Dispatch opens 8 cycles after the core reset sequencer leaves its reset
state. The load unit must be reset by the same ``rst_n`` and cancel every load
outstanding at the reset. After the reset it presents no announcement or load
data until ``disp_ready`` first rises, because the block ignores them until its
run state. A pipe may go on presenting results after a core
reset, because the block ignores them in its quiet state.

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
result. After a core reset, any tag may be given to a new producer or load
from the first cycle of the run state. Rename never gives one tag to two producers whose results can be in
flight together. The block relies on this contract, because its result, load
and announcement input registers do not check a tag against the micro-op in
the dispatch register.

Pipes and the load unit
-----------------------

``pipe_hold`` and ``ld_hold`` are high in the same cycles, the capture-write
cycles in which two or more sources need the window at once. In a cycle in
which ``pipe_hold`` is high, each pipe must keep all its stages, so that it
presents in the next cycle the same values as in this one, and it must not
take the micro-op on its operand port. In a cycle in which ``ld_hold`` is
high, the load unit must do the same for ``ld_wake_*`` and ``ld_*``. All
latencies (the pipe latency, and the three cycles from a load's announcement
to its data) count unheld cycles.

Latency register
----------------

Each pipe's latency (2 to 8 cycles) is a register of the control port. The
latency in effect is driven on ``add_iss_latency`` and ``mul_iss_latency``.
Each pipe must present each result at the latency shown on that port in the
cycle in which it took the micro-op. After a write the block stops granting
to the pipe until the pipe has drained, and the port value changes only while
the pipe is empty or at a core reset. The status register shows a pending change. A value outside
2 to 8 is answered with SLVERR and changes nothing.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails along the cell rows, vertical M5 straps
and horizontal M6 straps every 5.4 um, and vertical M7 straps every 10.8 um
for each rail, VDD and VSS. The SRAMs join it through M5 straps over their M4
pins. The M7 straps are the block's supply pins. The chip's grid is assumed to
cross the block with horizontal M8 straps every 20 um for each rail, VDD 5 um
and VSS 15 um above the block's south edge and every 20 um from there, with
vias at every crossing with the block's M7 straps. Static IR drop was signed
off with the supply sources at those 142 crossings and 1.5 mW for each SRAM.
The drop within the block is 0.60% of VDD and 0.54% of VSS in release 1.2
(run r16) and 0.69% and 0.63% in the 1.0 GHz grade, with 1.67 mW for each
SRAM (run r21). The chip's grid down to the M8 straps may take the rest of
the 2% of each rail: 1.40% of VDD and 1.46% of VSS at a release 1.2 site,
and 1.31% and 1.37% at a site that may hold the 1.0 GHz grade. A chip grid
with a wider pitch must be checked again.

Monitor keep-out
----------------

The chip's process and temperature monitor goes in the rectangle x 59.128 to
73.128 um, y 76.903 to 90.903 um from the block's south-west corner (14 x 14
um, centred 65% across and 55% up). The block has no cell, row or shape on
M1 to M5 there, and the LEF leaves the rectangle open on M1 to M5 and on the
implant layers. Above it the block uses M6 and M7 for its routes and grid,
and the LEF obstructs those layers over the block except where the monitor
is reached.

The monitor's signals reach it through a corridor of M6 from the east edge.
No shape of the block lies on M6 in the corridor, and the LEF leaves it open,
so the chip can route up to 16 signals along it and drop a V5 cut onto a
monitor pin anywhere over the rectangle. The monitor's supply comes from the
block's M6 straps over the rectangle, which the LEF gives as shapes of the
``VDD`` and ``VSS`` pins, unobstructed, so that the monitor meets them with V5
cuts from below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - corridor box
     - x 59.128 to 101.736 um, y 83.328 to 84.448 um
   * - layer
     - M6 (horizontal, 0.064 um pitch)
   * - tracks
     - 18, y 83.344 to 84.432 um: 16 for the monitor's signals and one free track on each side
   * - edge
     - east, across the bypass band and the region between it and the keep-out
   * - ``VDD`` shapes offered
     - M6, x 59.128 to 73.128 um, y 77.433 to 77.721, 82.833 to 83.121 and 88.233 to 88.521 um
   * - ``VSS`` shapes offered
     - M6, x 59.128 to 73.128 um, y 77.049 to 77.337, 82.449 to 82.737 and 87.849 to 88.137 um

The rest of M6 and M7 over the rectangle carries the block's routes and
straps, and is obstructed in the LEF.

.. list-table::
   :header-rows: 1

   * - layer over the keep-out (run r13)
     - tracks
     - with block signal wires
     - under block straps
     - free across the rectangle, the corridor included
   * - M6
     - 219
     - 134
     - 26
     - 59
   * - M7
     - 219
     - 150
     - 17
     - 52

Besides the M6 straps, one M7 strap of each rail crosses the rectangle (VSS
at x 67.608 to 68.152 um, VDD at x 68.920 to 69.464 um).

Scan
----

The block has 16 scan chains of 489 or 490 flip-flops, from ``scan_in[i]`` to
``scan_out[i]``. Each chain inverts once at each flip-flop (the scan
flip-flop has only an inverted output), so a chain of odd length inverts the
shifted data. ``fprs_scan_chains.txt`` in the hand-off lists each chain's
flip-flops in shift order with its length and inversions. The chains are
stitched by location, and no chain ends on a synchronizer's first stage.

``scan_en`` high selects shift. It also drives the test enable of the AXI
clock gate, so every register sees ``clk`` in shift, and it holds the read
and write enables of the six payload SRAMs low, so that shift neither writes
an SRAM row nor reads and writes one row at one edge. The SRAMs are not
scanned. Shift is timed at 5.0 ns (200 MHz) with the scan ports at a 2.0 ns
budget. In the functional mode ``scan_en`` must be held at 0.

The hand-off shift constraints (``fprs_shift.sdc``) hold ``scan_en`` at 1 at
each pin that it reaches through its buffers (the scan multiplexers of the
flip-flops and the gates that hold the SRAM enables low), not at the port. The
test enables of the clock gates stay free: the kit's integrated clock gate
has conditional arcs from ``CLK`` to ``GCLK``, and a timer that sees its test
enable held at 1 drops the gate's rising clock arc (OpenSTA does), and with
it every path from and to the registers behind the gate. Left free, every
gate passes the clock in the timer with either value. A chip's test timing
that holds ``scan_en`` at the block's port instead leaves every register
behind a clock gate untimed in shift: the 155 behind the AXI clock gate in
release 1.2 (run r36), and the 5,905 behind the 536 gates of release 1.4.
It should
read the block's shift constraints or hold the same pins. Sign-off reads the
same constraints, so it times ``scan_en`` into the gates' test enables at the
scan ports' 2.0 ns budget.

The shift views (``fprs_shift_slow.lib`` and ``fprs_shift_fast.lib``) give the
chip's test timing the setup and hold of ``scan_in`` and ``scan_en`` and the
clock to output of ``scan_out``, and every other port as timed in shift. They
are written with ``scan_en`` free, so that its arcs are there. The func views
also carry ``scan_in`` and ``scan_out`` arcs, timed with ``scan_en`` at 0, but
none for ``scan_en``.

Views
-----

``make handoff`` writes every view of release 1.2, the ECO, into
``build/eco/handoff``, and every view of the 1.0 GHz grade into
``build/fprs_1ghz/handoff``, each with a ``MANIFEST`` of their md5 sums, the
grade's name, the commit and the layout they come from. It then runs the
view check on each folder, which fails on any miss. The check reads
sign-off's figures for the grade's own configuration from a timing run of
its own in ``build/signoff/handoff_eco`` or ``build/signoff/handoff_1ghz``,
or from the whole sign-off run when ``make signoff`` calls it, and takes the
core period from the grade's own constraints.

Every release's views are those of commit 4d7075b (run r36). Against the
views of each release's own commit, only the shift constraints are new
(Scan); the parasitics carry the date of their build in their header and the
GDS its time stamps, and are otherwise the same.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
     - how it is checked
   * - ``fprs.gds``
     - merged from the final DEF and the platform's cell layouts; the SRAMs are empty cells of their name
     - sign-off DRC and LVS; one top cell ``fprs`` whose box is the die, and every pin's label, the supply pins' included, on its layer inside one of its LEF rectangles (KLayout)
   * - ``fprs.lef``
     - abstract of the final database with occupied layers obstructed, then the keep-out cut out of M1 to M5 and the corridor and the strap segments over the keep-out out of M6, the segments given as supply pin shapes
     - size equal to the die, every pin's layer and rectangle equal to the final DEF's and in the order above, nothing on M8 or M9, keep-out open, no obstruction and no routed shape of the block in the corridor, the supply shapes equal to the straps and unobstructed
   * - ``fprs_func_slow.lib``, ``fprs_func_fast.lib``
     - timing model of ``func`` at SS and at FF, each in a session with only its corner loaded, from constraints without driving cells
     - every input's setup and hold and every output's clock-to-output within 2% or 5 ps of the routed block's own timing of the port at that corner; a harness of the model meets the specification's port budgets
   * - ``fprs_shift_slow.lib``, ``fprs_shift_fast.lib``
     - timing model of ``shift`` in the same way, with ``scan_en`` free
     - as for ``func``, against the routed block's shift timing and the shift budgets (2.0 ns for the scan ports and ``scan_en`` in a 5.0 ns cycle)
   * - ``fprs_func.sdc``, ``fprs_shift.sdc``
     - the project's constraints of each mode applied to the routed block and written as plain SDC, every object by name and every budget against a named register clock pin
     - read by a reader that knows only SDC commands; with the netlist, the parasitics, the SRAM view and the kit's Liberty alone, every port has a budget, every endpoint that sign-off's timing of the mode and corner lists has a path, and the timer gives sign-off's worst setup and hold of each mode within 2%
   * - ``fprs.v``, ``fprs.spef``
     - the final netlist, and parasitics extracted from the final DEF as sign-off extracts them
     - as above
   * - ``fakeregfile_64x64.lib``, ``fprs_libraries.txt``
     - the SRAM's typical timing view as the block was timed with it, and the kit's Liberty files of each corner
     - read by the check above
   * - ``slice_place.tcl``, ``fprs_slice.rpt``
     - the slice script, and its displacement report with the result-to-operand slack from the routed database
     - every slice register within 2 um of its site, in bit order
   * - ``fprs_scan_chains.txt``
     - the chain list written when the chains are stitched
     - the scan shift simulation of the final netlist

The constraints keep the block's driving cells (``BUFx2_ASAP7_75t_L`` at
every input), loads (5 fF) and derates, as sign-off times them. A chip flow
replaces the driving cells and loads with its own.

Release 1.2
-----------

Release 1.2 changes only the seven counters of the control port, which stop
at 0xFFFF_FFFF instead of wrapping (interface specification, Registers).
Nothing changes at the pins: the outline, pin order and pin shapes, the
keep-out, the monitor corridor and the supply shapes are those of release
1.1, and so are the ports, addresses and reset values.

The change was made as a functional ECO on release 1.1's routed layout. Each
counter's pending count is no longer set once the counter and its pending
count read 0xFFFF_FFFF, so only the seven pending-count registers
(``u_regs.count_pending_q``) have a new next state. No register was added or
removed, no cell of release 1.1 was moved, removed or resized, and the new
cells lie outside the slice band and the keep-out. Run r15 gives the counts
of added cells and rerouted nets.

Every view was written again from the ECO's layout and passes the view check.
``fprs_keepout.rpt``, ``fprs_libraries.txt``, ``fakeregfile_64x64.lib``,
``slice_place.tcl``, ``fprs_slice.rpt`` and ``fprs_scan_chains.txt`` are the
same as in release 1.1. ``fprs.lef`` has the same pins, shapes and
obstructions, with the supply pins listed first. ``fprs.gds``, ``fprs.v`` and
``fprs.spef`` carry the new cells and wires. In the Liberty views every
port's timing is within 2 ps of release 1.1's but two. The worst path from
``disp_valid`` now ends at a new gate in front of ``count_pending_q[6]``, and
its slack at SS inside the block fell from 228.5 to 199.2 ps. ``scan_out[9]``
leaves a counter bit that also drives a new gate, and its clock to output
moved by up to 6 ps. The constraints count their
budgets from ``u_bypass.add_opnd2_q[45]$_DFFE_PP_/CLK``, which now lies
nearest the mean clock arrival, instead of ``u_bypass.add_res_q[63]$_DFFE_PP_/CLK``.

1.0 GHz grade
-------------

The 1.0 GHz grade has release 1.2's function, cycle for cycle, and the same
ports, pin shapes and order, outline, keep-out, monitor corridor and supply
shapes, so either grade can be placed at the same site with the same wiring.
It was synthesized and laid out anew for a 1.000 ns core clock (``axi_clk``
2.000 ns, shift unchanged at 5.0 ns). The port budgets are the same in ps as
for release 1.2, because the wires between the blocks do not shrink with the
period. Every port is registered, so the block's own share of each port path
is 111 ps shorter and the chip's share is unchanged. The resets' bound is one
core period, 1,000 ps.

``make handoff`` writes the grade's views into ``build/fprs_1ghz/handoff``
and checks them against the grade's own timing run, as for release 1.2. The
files have the same names in both folders. The Liberty libraries of the
grade are named ``fprs_1ghz_func_slow`` and so on, the ``MANIFEST`` names the
grade, and the cell is ``fprs`` in every view. ``fprs.lef`` is equal to
release 1.2's shape for shape, pins, supply shapes and obstructions
included, and ``grade/compare_abstract.py`` checks that on every build. The
timing views, the netlist, the parasitics, the GDS, the plain constraints,
the slice report and the scan chain list are the grade's own.

The grade leaks more than release 1.2, because 7.8% of its cells are SLVT
against 1.4%. In the workload at the typical corner it takes 30.1 mW against
26.9 mW, and at SS and 100 C its cells leak about 0.47 mW against 0.21 mW
(run r21). A chip that places the grade must plan for its own power and the
smaller share of the IR drop given above.

Release 1.4
-----------

Release 1.4 is a clock-gated derivative of release 1.2 for the 900 MHz bin.
It has release 1.2's function at the ports, cycle for cycle, and the same
clocks, modes, port names, port budgets and 16 scan chains. Its outline is
its own, sized anew for 50% starting utilization of a smaller core, so the
block is not a drop-in for release 1.2's site. The pins keep release 1.2's
edges and order, as given under Pins, but not their positions. The 14 x 14
um keep-out is centred 65% across and 55% up the new outline, and the
monitor corridor runs from it to the east edge on M6 as before.
``fprs_lp.lef`` and ``fprs_lp_keepout.rpt`` give their rectangles. The chip
must give the block a site and wiring of its own.

Every view names the cell ``fprs_lp``, so that the chip cannot place two
footprints under one name: the GDS top cell, the LEF macro, the Liberty cell
and libraries (``fprs_lp_func_slow`` and so on), the netlist module, the
SPEF design and the ``current_design`` of both SDC files. The files carry
the same name (``fprs_lp.gds``, ``fprs_lp.lef``, ``fprs_lp_func_slow.lib``
and so on), apart from ``fakeregfile_64x64.lib`` and ``slice_place.tcl``.
The RTL top module keeps the name ``fprs``, which only the hand-off copies
change. The timing views, the netlist, the parasitics, the constraints'
reference registers, the slice report and the scan chain list are the
derivative's own. ``make lp-handoff`` writes the views into
``build/fprs_lp/handoff`` with a ``MANIFEST`` that names the release and the
cell, and the view check also fails on any view that names ``fprs`` or a
second cell.

Release 1.4 is the layout of commit f78f770, which replaces that of commit
31d6619 (runs r34 and r35), with the views of commit 4d7075b (run r36).
Against commit 31d6619, ``fprs_lp.lef``, the scan chain list, the Liberty
list and the SRAM's view are the same; the GDS, netlist, parasitics, timing
views, constraints and the keep-out and slice reports are new. Against
commit f78f770, only ``fprs_lp_shift.sdc`` is new (Scan).

The figures below are those of the derivative's own layout and sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - die, um
     - 101.736 x 152.550
     - 99.198 x 148.770
   * - die area, um2
     - 15,520
     - 14,758
   * - workload power at the typical corner, mW
     - 26.9
     - 21.9
   * - static IR drop within the block, VDD and VSS, 1.5 mW for each SRAM
     - 0.60% and 0.54%
     - 0.63% and 0.62%
   * - share of the 2% left to the chip's grid, VDD and VSS
     - 1.40% and 1.46%
     - 1.37% and 1.38%
   * - worst output hold at FF against the budget: block's own timing; sign-off; hand-off harness
     - n/a
     - +52.0 ps; +57.9 ps; +20.3 ps

The power sources of the derivative's IR drop are the crossings of its own
M7 straps with the chip's M8 straps at the same 20 um pitch (72 points on VDD
and 63 on VSS, ``signoff/fprs_lp.sources.toml``), and its figures are from
run r34.

The derivative's clock tree balances gated branches against free-running
ones, so the clock tree path of its timing views spans 108 to 147 ps at FF,
and a chip that captures at the late end of that path sees up to 40 ps less
output hold than the block's own timing gives. Its layout therefore repairs
output hold 25 ps past every output's budget, on top of its 25 ps hold
margin, while the views and the hand-off constraints carry the budgets as
written. The hand-off harness, a chip cell that captures at the late end of
the views' clock tree path, meets output hold with +20.3 ps at FF and every
port's hold with +6.9 ps, at ``ld_data[61]`` (run r34).

Release 1.5
-----------

Release 1.5 is release 1.2 with 2,560 spare cells, so that a later change of
function can be made in the metal and via layers alone. It is a drop-in for
release 1.2's site. The cell is ``fprs`` in every view, and the outline,
ports, pin shapes and order, keep-out, monitor corridor and supply shapes are
release 1.2's. ``fprs.lef`` is byte for byte release 1.2's, and
``spare/compare_abstract.py`` checks its pins, supply shapes and
obstructions against release 1.2's on every build. Releases 1.3 and 1.4 have
no spares.

The spares stand in 160 clusters on a 10 um grid, each of the 16 cells that
the specification lists under Spare cells (two inverters, three buffers, two
NAND2, two NOR2, an AO21, an AO22, an OAI22, an XOR2, two scan flip-flops and
a tie-low cell, all R-Vt). Every logic cell of the block lies within 11.83 um
of a spare of each kind. ``fprs_spares.tsv`` in the hand-off lists every
spare with its kind, cell, cluster, lower-left corner in um and orientation,
and a spare can also be found by its name, ``spare_rRR_cCC_KIND_N``. The
cluster map is the picture ``runs/layout_spare.png``, with the spares
highlighted in yellow and the slice registers in green (run r28).

.. list-table::
   :header-rows: 1

   * - grid rows
     - y of the row, um
     - grid columns
     - x of the column, um
   * - ``r00`` to ``r15``
     - 1.275 + 10 RR
     - ``c00`` to ``c09``
     - 5.868 + 10 CC

A cluster whose grid point fell in the keep-out, under an SRAM stack or
where it had no room stands at the nearest point that had, so the columns
``c03`` and ``c04`` of rows ``r04`` to ``r11`` stand in the channel between
the stacks, at x 39.108 and 42.628 um, but for row ``r07``, whose two stand
west and east of the stacks. ``clusters.tsv`` in the build folder gives each
cluster's point and box.

Every spare input is tied low by its own cluster's tie cell, on the net
``spare_rRR_cCC_tie``, and every spare output is open. A change uses a spare
as follows.

* The spare's inputs are cut from the tie net and its output wired to its
  loads. The tie wires run on M2 and above and reach the pins through V1, so
  removing a tie touches V1 and the metal above it, never M1 or a base layer.
* A spare flip-flop takes its clock from the nearest leaf net of the tree,
  which changes that leaf's load and skew, and must be timed again.
* A spare flip-flop that joins a scan chain is stitched between two flops of
  a chain, and the two new hops need hold delay. Two of each cluster's three
  buffers are meant for it, because in release 1.2 2,673 of the 7,833
  scan-in hops already carry a hold buffer.
* The change is then routed in the metal and via layers. In this kit it
  touches only V1 to V6 and M2 to M7, where the signal routing and the tie
  wires stand. M1 holds the cells' pins and rails and stays as it is, with
  every layer below it.

A change that uses spares must be signed off on release 1.5's layout with a
``[frozen]`` table that keeps its base layers.

The spares add leakage and the tie wires' coupling only. Every view was
written again from the spare layout and passes the view check. The LEF,
``fprs_keepout.rpt``, ``fprs_libraries.txt``, ``fakeregfile_64x64.lib``,
``fprs_shift.sdc``, ``slice_place.tcl`` and ``fprs_scan_chains.txt`` are
release 1.2's. The Liberty views' port timing is within 0.4 ps of release
1.2's. ``fprs_func.sdc`` counts its budgets from
``u_bypass.add_opnd2_q[64]$_DFFE_PP_/CLK`` instead of
``u_bypass.add_opnd2_q[45]$_DFFE_PP_/CLK``, which both lie at the mean clock
arrival. The GDS, netlist and parasitics carry the spares and their ties.

Release 1.6
-----------

Release 1.6 is release 1.5 with the count stopped flag, ``STATUS`` bit 24 (the
interface's Registers), made with release 1.5's spares in the metal and via
layers alone. It is a drop-in for the same site. Every cell, fill and tie
cells included, stands where it stands in release 1.5, and the outline,
ports, pin shapes and order, keep-out, corridor, supply shapes and cell name
``fprs`` are release 1.5's. ``fprs.lef`` is byte for byte release 1.2's, and
``spare/compare_abstract.py`` checks it against release 1.2's on every
build.

Release 1.6 needs new masks for V1 to V6 and M2 to M7 only. The comparison
of its GDS with release 1.5's, layer by layer on the flattened cell,
finds these 12 layers changed and M1 and every layer below it unchanged
(``make metal-gds-compare``, run r30). A chip that has release 1.5's base
masks takes release 1.6 with those twelve.

The change used 15 spares in five clusters of rows ``r00`` and ``r01``. The
hand-off's ``fprs_spares.tsv`` is release 1.5's list with a column ``used``
that gives each used spare's role, and ``-`` for the others.

.. list-table::
   :header-rows: 1

   * - cluster
     - spares used
     - role
   * - ``spare_r00_c04``
     - ``ao21_1``
     - read data bit 24
   * - ``spare_r00_c05``
     - ``inv_1``, ``inv_2``, ``nand2_1``, ``nor2_2``, ``sdfh_2``, ``buf_3``
     - the flag's flop, its polarity, read data bit 24, hold buffer on the hop out of the flop
   * - ``spare_r01_c05``
     - ``nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``, ``ao21_1``, ``inv_1``
     - the flag's next state
   * - ``spare_r01_c06``
     - ``nand2_1``
     - the flag's next state
   * - ``spare_r01_c07``
     - ``nand2_2``
     - read data bit 24

The flag's flop, ``spare_r00_c05_sdfh_2``, is clocked by the leaf
``clknet_leaf_143_clk`` (now 43 sinks) and sits on scan chain 6 between
``u_regs.axi_clk_en_q$_DFF_P_`` and ``u_regs.rsp_rdata_q[17]$_DFFE_PP_``.
Chain 6 now has 490 flops, so the chains are eight of 489 and eight of 490.
``fprs_scan_chains.txt`` is traced again from the layout and counts every
inversion on a chain, the inverters that repair put on scan hops included.
The chip's pattern generator must take that list, not release 1.5's.

Of the 2,545 spares left, every logic cell of the block still lies within
11.83 um of a spare of each kind, at most 10.88 um for ``nand2`` (10.31 um in
release 1.5), so a later change has the same reach. A later change starts
from release 1.6's routed layout and its used list, never from release 1.5's.

Timing, power and IR drop are release 1.5's within the rounding of the
reports. Setup is +67.8 ps and hold +25.9 ps at sign-off, as in release 1.5,
and the new paths have room: the counters to the flag +414.5 ps, the flag to
the read data +845.2 ps, and the scan hops into and out of the flag +32.5 and
+38.4 ps of hold at FF (the stage's own timing, run r30). The views were
written again from the new layout.

Estimates
---------

The payload SRAMs have only a typical Liberty view, used at every corner with
a 10% derate. Every figure that rests on it is an estimate: the timing of
paths into and out of the SRAMs in every view, the block's power (26.9 mW in
the workload of run r13, 30.1 mW for the 1.0 GHz grade in run r21) and the IR
drop, which takes 1.5 mW for each SRAM, or 1.67 mW in the grade.
The SRAMs have no layout in the GDS. DRC and LVS take them as their LEF pins
and obstructions, and the chip must merge their layout.
