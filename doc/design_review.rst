Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, and again after the specification changed. Rows R21 to R26 were
found in the signed-off layout of run r08, and rows R27 to R31 in the views of
release 1.0, read as chip integration reads them. Rows R21 and R26 were run
again on the layout of run r13. Rows E1 to E6 were found in the plan of the
functional change of release 1.2 (the counters stop at 0xFFFF_FFFF), made as
an ECO on release 1.1's layout, and rows R32 to R35 are that change's own
hazards. Rows R36 to R43 were found when release 1.2 was rebuilt from a clean
checkout and its verification was read again. Rows G1 to G6 were found in
the plan of the 1.0 GHz grade, a second speed grade of release 1.2 for the
same site. Rows L1 to L8 were found in the plan of the clock-gated
derivative, and rows R44 to R46 while it was laid out. Rows S1 to S6 were
found in the plan of the spare cells of release 1.5, and row R47 in its first
sign-off run. Rows C1 to C6 were found in the plan of release 1.6, the first
change made with those spares in the metal and via layers alone, and row R48
in its first sign-off run. Row R49 was found when release 1.4 was laid out
again with its output hold margin. Each finding was worked as a
concrete case, and the plan was fixed where it held. The test or run column
names the bench run (``test=NAME``), the RTL assertion or the flow run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A load with two add-pipe consumers: both wake the cycle after the announcement, one is granted, the other misses its one-cycle window and, granted next cycle, reads its payload before the load data has arrived.
     - serious
     - Four source states (waiting, woken, late, in payload); a late source is grantable only from the cycle of its capture write; a granted entry is never captured.
     - ``test=capture``; assertion that no payload read addresses an entry with a capture pending
   * - R2
     - A consumer of load tag T presented while T's data is on the pins is held in the dispatch register by a capture write, and is allocated after T has left the window, so it never wakes.
     - serious
     - The dispatch register compares its sources with the window and the broadcasts in every cycle it waits and loads a matching value itself.
     - ``test=insertion``, with the watchdog for entries that never issue
   * - R3
     - X granted two cycles and Y one cycle before a hold: the read port reads Y during the hold and X leaves with Y's operands; timers and the load wakeup register run on through the hold.
     - serious
     - In a held cycle the read port re-reads the entry in S+2, and timers, delay lines and every input register stand still.
     - ``test=capture``, holds with micro-ops in S+1 and S+2 and in each cycle from a load's announcement to its data
   * - R4
     - An entry freed at grant is reallocated and written at the edge at which its row is read.
     - serious
     - An entry is released only after its S+2.
     - ``test=workload``; SRAM model fails on a read and a write of one address at one edge
   * - R5
     - One timer per entry cannot give the ages of two sources woken by different pipes.
     - minor
     - A timer, producer and state for each source.
     - ``test=directed``, two sources whose producers broadcast one cycle apart, on both pipes
   * - R6
     - A latency written while micro-ops are in flight skips a pending broadcast, or makes two results collide on one port; a value outside 2 to 8 taps past the delay line.
     - serious
     - Grants to the pipe stop until it has drained; illegal values get SLVERR.
     - ``test=latency``; assertions that no grant is made while a change is pending, that no tag is overwritten in a delay line, and that a delay line is empty whenever its latency changes
   * - R7
     - ``rst_n`` falls during an AXI4-Lite write: the handshake completes at the edge at which the logic enters reset and the write is lost while a response follows.
     - serious
     - Staged reset sequencers: ready outputs drop first, the logic is reset a full cycle of their clock later, release in reverse order.
     - ``test=reset`` (both seeds), each reset alone and both together at each phase; assertion that no ready output is high while its logic is stopping or in reset
   * - R8
     - At about 106 by 160 um the keep-out spans the rows that any stack of three 28 um SRAMs covers, so stacks placed next to the bypass band land on it.
     - serious
     - Both stacks and their pin channels end west of the keep-out; the payload read crosses over it on M6 and M7.
     - floorplan check in CI; legal global placement
   * - R9
     - The SRAM Liberty charges 1.345 pJ per clock edge, about 5 mW a macro at 900 MHz, so power and drop would be judged at 6.8 mW a macro instead of 1.5.
     - serious
     - A committed script makes a run-time Liberty without power groups; 1.5 mW per SRAM stands in the limits; SRAM figures are estimates.
     - sign-off power and drop groups
   * - R10
     - An old value with tag T is still in the window when a hold ends; rename has given T to a new producer N, and N's consumer, in the dispatch register two cycles later, matches the old value and issues with it.
     - serious
     - Every window and broadcast stage carries an insertion-valid bit, cleared when a micro-op with that destination tag is accepted.
     - ``test=insertion``, tag reused across a hold
   * - R11
     - A consumer accepted in the cycle of its producer's broadcast, or the cycle after, is in the dispatch register when the broadcast is one or two cycles old and its value not yet in the window; it waits for a broadcast that has passed.
     - serious
     - The dispatch register also compares with the broadcasts of the previous two unheld cycles, for both pipes and loads, and starts the timer at that age.
     - ``test=insertion``, consumers accepted at each broadcast age
   * - R12
     - The ``axi_clk`` phase was ambiguous by one core cycle: a registered ``axi_clk_en`` moves the AXI edge one cycle from where the chip's own gated logic has it, leaving no setup time on the port.
     - serious
     - ``axi_clk_en`` drives the clock gate through buffers only (the gate's latch is its register); enable high in cycle c gives the edge ending c; the integration notes state the rule.
     - assertion on the enable's phase; ``test=axi`` at both phases
   * - R13
     - A pipe at latency 8 presents the result of a micro-op taken just before a core reset after the block is running again, and the insertion check loads it into a consumer of a new producer of that tag.
     - serious
     - The core reset sequencer keeps ``disp_ready`` low and ignores result and load inputs for eight cycles after the logic is released; the load unit cancels its loads on the same reset.
     - ``test=reset``, latency 8 with results presented after the reset
   * - R14
     - A hold decided conservatively from registered state stays high in a cycle without a capture write; the throughput figure left hold cycles out, so the loss did not show.
     - serious
     - The capture pick and the hold for the next cycle are chosen together, counting the capture already chosen; the hold is high only with two or more urgent candidates; the figure leaves out only capture-write cycles.
     - ``test=workload``; assertion that every held cycle makes a capture write
   * - R15
     - With the payload read enable tied high, an idle pipe's read port shows its last grant's row while that row is reallocated and written, so the SRAM sees a read and a write of one address at one edge.
     - serious
     - The read is enabled only with a micro-op in S+1 (unheld) or S+2 (held).
     - ``test=workload`` and ``test=random``; SRAM model fails on an enabled read and a write of one address
   * - R16
     - After a latency change has drained a pipe, the block grants at the new latency but nothing tells the pipe, so its results reach the window at the old latency and dependents take the wrong history age.
     - serious
     - The latency in effect is driven on ``P_iss_latency``, which changes only while the pipe is empty or at a core reset.
     - ``test=latency``, the bench's pipes follow the port
   * - R17
     - ``BVALID`` or ``RVALID`` stays high for several ``axi_clk`` cycles after ``axi_rst_n`` falls, while the AXI4 rule wants them low in reset.
     - minor
     - The AXI sequencer's stop state drops the valid outputs with the ready outputs; ``axi_rst_n`` is at least 4 ``axi_clk`` cycles long, so they are low before it rises.
     - ``test=reset`` with a response waiting
   * - R18
     - The insertion-valid clear compared the dispatch pins with the window tags, which puts logic between a port and its register, and left open whether a value entering a stage at the clearing edge is marked.
     - minor
     - The clear comes from the dispatch register and covers the stages loaded at that edge; the rename contract bounds tag reuse.
     - ``test=insertion``, tags reused as soon as the contract allows
   * - R19
     - Both pipes can release an entry in one cycle; a free count that adds one a cycle leaks an entry.
     - minor
     - The free entries are counted per entry, with both releases.
     - ``test=drain``
   * - R20
     - A load takes a physical tag one cycle after the tag's old result was presented; the load's consumer, accepted at once, matches the dead value in the window, because a load never passes the dispatch register that clears the insertion-valid bits.
     - serious
     - The rename contract gives a tag to a load only five unheld cycles after its old result, when the old value has left the window.
     - ``test=insertion`` and ``test=random``, whose rename keeps the rule
   * - R21
     - In ``shift`` the registers that drive the payload SRAMs' read and write enables carry scan data, so every shift cycle writes random rows and a row can be read and written at one edge.
     - serious
     - The SRAM wrapper holds both enables low while ``scan_en`` is high; the gate is timed in ``func``.
     - scan shift simulation with the SRAM model's read-write check on; its bad case ``ungated`` (scan_en cut from the gates) fails on that check
   * - R22
     - At 64 entries synthesis gave 45,347 and 49,572 cells for what was recorded as one RTL, so a rebuild could not be trusted to give the signed-off netlist.
     - serious
     - None needed in synthesis: the two runs read different RTL text. Synthesis and placement repeat byte for byte on one commit, at any thread count and load.
     - run r09
   * - R23
     - ``test=start`` fails in four-state simulation from all-X, and the four-state check runs with the RTL assertions off, because the sequencer's counters read a false 0 through if statements and opened the assertions on an unknown core.
     - minor
     - The counters load through a select; the testbench holds the design's assertions off until its first reset and gives the power-up reset where the ports are still unknown after the minimum-length pulses.
     - ``make xcheck`` with assertions on; ``make reset-sweep``; run r10
   * - R24
     - Mutant 98 of the control draw (the recorded producer of a waiting source forced to the load) survives every bench run.
     - minor
     - None in the design or the draw: no input sequence shows it. It changes only the producer of a waiting source, which no reader looks at.
     - ``make proof-mutant98``, two lemmas proved and a bad variant of each failing
   * - R25
     - The insertion-valid clear compares each result, load and announcement port tag with the dispatch register's destination, so logic stands between those ports and their registers (+0.064 ns at SS from ``ld_tag`` in r08), for a case that the rename contract excludes.
     - minor
     - The clear is taken off the four input registers; the testbench checks the contract in every cycle.
     - every bench run; ``make contract-bad`` (rename gives a tag out one cycle early) fails with the contract message
   * - R26
     - The hand-off LEF obstructs every occupied layer over the whole block, the monitor's keep-out on M1 to M5 included, so the chip cannot place its monitor there.
     - serious
     - The LEF is written with the keep-out open on M1 to M5; the integration notes give the rectangle and what the block uses above it.
     - view check of ``make handoff``; its bad case with an obstruction over the keep-out fails
   * - R27
     - The chip places its monitor in the keep-out and cannot reach it: the block fills M1 to M5 all round the rectangle, the LEF obstructs M6 and M7 over the whole die, and M8 and M9 carry only the chip's grid.
     - serious
     - A corridor of 16 M6 tracks with a free track on each side runs from the east edge across the keep-out, kept free by a routing blockage of the floorplan and open in the LEF; the M6 strap segments over the keep-out are supply pin shapes in the LEF.
     - floorplan check (``corridor``) and view check (``lef_corridor``, ``lef_supply``); their bad cases, with the blockage taken out and with the corridor obstructed in the LEF, fail; run r13
   * - R28
     - The hand-off constraints source a file of the sign-off command and call its procedure, so no other timer or chip flow can read them.
     - serious
     - The constraints are generated on the routed layout as plain SDC, every budget against a named register clock pin; the check reads them from the hand-off folder alone.
     - view check (``sdc_func``, ``sdc_shift``, ``netlist_*``); its bad case, with one port's budget taken out and a variable added, fails on both
   * - R29
     - Chip test timing has no view of shift: ``scan_en`` has no arcs in the func views, and no view is timed with the shift constraints.
     - serious
     - Liberty of ``shift`` at SS and FF, each in a session of its own, written with ``scan_en`` free.
     - view check (``block_shift_*``, ``liberty_shift_*``, ``harness_shift_*``)
   * - R30
     - The LEF check compares only each pin's side, layer and order, and the GDS is only copied, so a pin off by one track or a label on the wrong layer goes out.
     - minor
     - The LEF check compares every pin's layer and rectangle with the final DEF; a GDS check holds the top cell, its box and every pin label.
     - view check (``lef_pin_shapes``, ``gds_*``); its bad cases, a pin moved one track and a damaged GDS, fail
   * - R31
     - ``make handoff`` times sign-off's figures into ``build/signoff/fprs`` and empties the report of a whole sign-off run kept there.
     - minor
     - Its timing run has a folder of its own, and ``make signoff`` checks the views against its own run.
     - ``make handoff`` after ``make signoff``: the whole run's report stays
   * - E1
     - A read of a counter whose pending count takes it to 0xFFFF_FFFF: saturating the sum puts an all-ones compare and a select behind the increment, on the path from ``counter_q`` through the read multiplexer to ``rsp_rdata_q``, the worst setup path of runs r07 and r08, and the plan had no repair and a timing goal that any loss would miss.
     - serious
     - The pending count is not set when the counter and its pending count read 0xFFFF_FFFF, which changes only the seven pending-count registers. The ECO stage keeps each old data net and gates it with the all-ones detection, and repairs the new cells to 60 and 25 ps. The goals stand at those margins.
     - ECO sign-off run r16 (setup +0.068 ns, the release's figure); the ECO stage's log of run r15
   * - E2
     - The frozen comparison named the layout tool's own database as its start, which neither OpenROAD nor the sign-off command reads, so it could not run.
     - serious
     - ``start`` is release 1.1's final DEF, and the ECO stage reads the layout from that DEF.
     - ECO sign-off run r16, ``frozen`` passing
   * - E3
     - An exception for the fill cells, which the placement comparison does not count, matches no change and fails the comparison.
     - serious
     - ``except`` lists only changes that the check reports. The ECO removes no cell, so it lists none.
     - ECO sign-off run r16, ``frozen`` passing with no exception
   * - E4
     - A landing that drops the test of ``CYCLES`` held at the limit, or a mutant that compares with 0xFFFF_FFFE, passes CI, because only the frozen design's coverage and mutants run there.
     - serious
     - CI runs the ECO's configuration with ``lock,design,bench,coverage,mutants`` on the patched copy.
     - CI step ``eco-function``
   * - E5
     - Release 1.2 goes out with the interface specification saying that the counters wrap, while the views are the ECO's.
     - serious
     - The interface specification and the specification describe the released design and say that release 1.1 wrapped. The RTL, model and testbench changes stay patches applied to a copy.
     - interface specification, Registers and Where requests meet; the ECO bench (``test=axi``) is written from it
   * - E6
     - The plan left out the ECO's rows of the run record, the hand-off's timing reference, the source of the rerouting bound and the equivalence tool's limit on reported differences.
     - minor
     - ``runs/signoff.csv`` has the ECO's rows from a ``--record`` run before the release run. The views are checked against the ECO's own timing run. The bound of 400 rerouted nets comes from the trial's 345. The limit on reported differences is 1000, against 7 changed registers.
     - runs r15 and r16
   * - R32
     - A read, or a write with some ``WSTRB`` bits clear, in the cycle after an event that took a counter to 0xFFFF_FFFF sees the pending count added to it, and would see zero if the sum wrapped.
     - serious
     - No count is made pending once the counter and its pending count read 0xFFFF_FFFF.
     - ``test=axi``: ``CYCLES`` written 0xFFFF_FFFF less 0 to 7 and read, and merged under three strobes, each compared exactly; the same testbench fails on release 1.1's RTL (fault ``release_1_1_counters``)
   * - R33
     - A write or a clear of a counter at 0xFFFF_FFFF must take effect as in release 1.1, and the counter must count again below the limit.
     - serious
     - The write and clear paths of the counters are unchanged, and a write or clear also clears the pending count.
     - ``test=axi``: writes at the limit under full, empty and partial strobes, counting again after a write of 0, a clear with every counter at the limit, and every counter taken across each value with one bit of 31:1 clear
   * - R34
     - The all-ones detection loads every counter bit, and bit 0 starts the increment on the counter read path.
     - serious
     - The detection reads the counter's inverted outputs through OR trees beside the read path, and the ECO's repair buffers the two most loaded counter bits away from it.
     - ECO stage of run r15 (setup 37.2 ps before repair, 60.2 ps after, by its own extraction); ECO sign-off run r16
   * - R35
     - New cells placed into the slice band would sit among the slice registers, and wires of the ECO in the monitor corridor would block the chip's monitor signals.
     - minor
     - New cells are placed near their loads with every released cell locked; the router keeps to the corridor's blockage, which the ECO reads from the DEF.
     - ECO stage log (no added cell east of the slice band's first site, none under the corridor); slice check (1,312 at 0.000 um); floorplan check ``corridor`` and view check ``lef_corridor`` on the ECO's layout
   * - R36
     - The ECO's register diff fails a clean build: the equivalence tool ends its search at the first frame in which a point fails, and leaves undecided every point that its threads had not reached, from none to all but three of 16,967.
     - serious
     - The diff runs in rounds. Each failing round adds the registers whose difference the tool proved to a cut list, the next round drives their data pins from new inputs in both netlists, and the diff ends with the round that proves every other point equal.
     - run r18: 10 diffs in a row and 28 in batches of four beside a full layout run, each giving the same 7 registers; fault ``eco_patch_lost``
   * - R37
     - A multiply broadcast at τ = 1 that kept its insertion-valid bit after the dispatch register took its tag as a destination (mutant 5 of the ``--seed 2`` draw) would wake a consumer of the new producer with the old result. No run gave a tag out again while its old broadcast was in the history.
     - minor
     - None needed in the RTL. The rename contract keeps such a reuse away from the block, and the testbench now breaks it on purpose to see the clear that the specification states.
     - ``test=insertion`` (``test_reused_tag``): the new producer one cycle before, in and one cycle after the old add, multiply and load broadcasts
   * - R38
     - An age-matrix bit stuck so that entry 56 is never older than entry 5 (mutant 19 of the ``--seed 2`` draw) grants both to one pipe. Entries are allocated lowest free first, so no run made a high-numbered entry older than a low-numbered one beside it.
     - minor
     - None needed in the RTL.
     - ``test=directed`` (``test_age_order``): every entry above j made older than j and woken beside it, for every j, 2,016 pairs
   * - R39
     - An AXI reset sequencer that goes to run when its synchronizer output is seen low in the quiet state (mutant 12 of the ``--seed 3`` draw) raises the ready outputs for one ``axi_clk`` cycle inside an AXI reset. No run raised ``axi_rst_n`` for a single ``axi_clk`` edge between two resets.
     - minor
     - None needed in the RTL.
     - ``test=reset`` (``test_axi_reset_gap``); a check in every cycle of every run that no ready or response output is high unless ``axi_rst_n`` was high at the third and fourth ``axi_clk`` edge before
   * - R40
     - Four survivors of the draws with seeds 2 to 4 change no output that any test can see: mutant 11 (a latency pending bit's reset value), 106 (a late source's timer wrapping at 7), 108 (a woken source's producer overwritten by a later broadcast) and 109 (a multiply delay-line valid bit's reset value).
     - minor
     - None needed in the RTL.
     - ``make proof-mutant11``, ``proof-mutant106``, ``proof-mutant108`` and ``proof-mutant109``, each with a bad variant that fails; mutant 108's proof assumes the spacing of broadcasts that the rename contract gives (run r18)
   * - R41
     - Saturation was not tested with counting disabled, with the enable changed in the cycle of an event, in the core sequencer's stop and quiet states, or across a core or an AXI reset at the limit.
     - minor
     - None needed in the RTL. The cycle in which a ``CONTROL`` write changes counting is now a row of Where requests meet in the interface specification.
     - ``test=axi`` on the patched copy: ``test_saturation_enable``, ``test_saturation_stop`` and ``test_saturation_resets``; all but the core reset test and the reads at or below the limit fail on release 1.1's RTL (run r18)
   * - R42
     - The ECO's stages, the hand-off views and synthesis were judged by dates, so a new checkout redid them and an edit to a view's input with the ECO's DEF unchanged left that view stale.
     - minor
     - Every stage of the ECO, the hand-off and synthesis depends on a sum of its inputs' content, as the layout stages do.
     - run r18: after a new checkout no layout stage, GDS merge or view is redone; an edit to the constraint writer redoes the two constraint views, the manifest and the netlist checks alone
   * - R43
     - ``make -n signoff`` ran both sign-off runs, because they shared a shell line with calls of make.
     - minor
     - Each step of the sign-off target is a line of its own.
     - run r18: ``make -n signoff`` runs no sign-off run and no layout stage
   * - G1
     - The plan scaled the port budgets with the period. A load-return path with 400 ps inside the block then signs off at +17 ps under a 550 ps budget (1,000 − 550 − 33 − 400), but at the same site the neighbour's data still arrives at 610 ps, so the path is 43 ps late in the chip.
     - serious
     - The grade keeps the specification's budgets in ps (445, 555, 610, 500 and 1,110 ps, ``axi_clk_en`` 555, ``disp_ready``, ``pipe_hold`` and ``ld_hold`` 500), and the block's own share of each port path shrinks by 111 ps.
     - the grade's constraints and sign-off run with the locked budgets (run r21); ports have +86.8 ps at the slow corner on the grade's layout
   * - G2
     - CI for the grade left out coverage, mutants and the floorplan check, so an RTL timing patch with an uncovered branch or a surviving mutant, or a payload stack moved into the keep-out's clearance, would land with CI passing.
     - serious
     - CI runs the grade's configuration with ``lock,design,bench,coverage,mutants``, and the floorplan and scan check with its bad case on the grade's placed DEF.
     - CI log of run r22: steps ``grade-function``, ``grade-floorplan`` and ``grade-floorplan-bad``
   * - G3
     - The constraints, the design file, synthesis and the view check carried 1,111 ps. The view check of the grade's views would compare every port with a period 111 ps too long, and editing those files in place would change releases 1.1 and 1.2.
     - serious
     - The grade has its own constraints and design file. Synthesis takes the functional constraints of the design being built, the view check takes the core period from them, and the layout scripts read the period only from the constraints.
     - the view check on the grade's views; the md5 sums of releases 1.1 and 1.2 in the same ``make signoff`` (runs r21 and r22)
   * - G4
     - The fixed core of 14,975 um2 less 1,404 um2 of SRAMs leaves 6,233 um2 of cells at 51%, the floorplan check's upper bound. A grade netlist 2.2% larger than release 1.2's would fail it.
     - serious
     - Vt is changed in synthesis, which keeps the footprint, and upsizing is left to the repair after the floorplan. A grade that cannot fit is recorded, and neither the outline nor the check moves.
     - floorplan check on the grade's floorplan: 6,012 um2 of cells, 49.5% at the start (run r21)
   * - G5
     - The block's drop rises with the clock, and the share of the 2% left to the chip's grid shrinks with it.
     - minor
     - The integration notes give the grade's own drop and the share left to the chip.
     - the grade's sign-off IR figures (run r21) and the integration notes, 1.0 GHz grade
   * - G6
     - SLVT on the result-to-operand path is wasted (+0.689 ns in r16), the SRAM enable path is a class of its own, sign-off's power is at the typical corner and hides the grade's leakage at SS, and the views of two grades could not be told apart.
     - minor
     - Failing paths are sorted by class before and after the layout, SLVT cells are counted by the class of their worst path, leakage is also reported at SS and 100 C from the layout's own power report, and the Liberty library and the manifest carry the grade's name while the cell stays ``fprs``.
     - runs r20 and r21: no SLVT cell on result to operand, 3,101 of 4,345 on wakeup and select and on dispatch to ready; ``make grade-leakage``; the grade's ``MANIFEST`` and Liberty views
   * - L1
     - The history words and the input words load in every cycle without a hold, so gates inferred from their enables stay open. An age-matrix group of a row and eight columns is clocked in (1 + 8)/64 of cycles, not 2/64, and the kit's gate has a 2.19 fF clock pin against 0.47 fF for a register. The plan's estimate became about 22.0 mW against a goal of 21.5 mW.
     - serious
     - The history words load only when a result moves into them, the input words stay ungated, the age-matrix groups are sized by their clock-pin load (16 columns), the gates are costed with the kit's pin capacitance, and the goal is 22.0 mW. Gating choices are judged by sign-off's power check on whole layouts and by a placed power figure.
     - release 1.2's power by bank (``runs/power_release_1_2.rst``); placed power of run r23a; sign-off power of runs r24, r25 and r26 (21.78 mW)
   * - L2
     - A group enable of the age matrix tied high clocks its bits in every cycle and changes no port in any cycle, so the mutant survives the locked testbench.
     - serious
     - An assertion beside each RTL gate requires its enable to equal the OR of the write enables of the registers behind it. Mutants of a test enable show only in shift; sign-off proves those that stay on ``scan_en`` equal in function, and the scan shift simulation through every chain on the final netlist, with every functional enable held at 0, covers the others.
     - fault ``age_matrix_gate_widened``: the testbench fails in ``test=workload`` on ``gate_enable_exact``; ``make lp-scan-shift-gate-bad``; the mutant check of run r26
   * - L3
     - The timers advance in every cycle that a source is woken or late, and the input words' enables would have to come from the valid pins, which would put logic between an input and its port register.
     - minor
     - The table counts the timers from their measured load share, and the input words are not gated.
     - release 1.2's power by bank; the derivative's synthesized netlist (no gate on ``add_res_q``, ``mul_res_q`` or ``ld_data_q``)
   * - L4
     - A word gate in the slice band would drive 82 registers over about 140 um, and hold paths between neighbouring history columns become plain register to register once the feedback gate is gone.
     - minor
     - Synthesis splits each word into gates of about 15 registers, each driving a buffer or its registers directly, and hold buffers in the band keep the slice registers on their sites. The path into ``u_station.ready_q`` is watched.
     - slice check of run r26: 1,312 registers at 0.000 um, in bit order, result to operand +672.1 ps; the worst path into ``u_station.ready_q`` +88.2 ps at the layout's extraction
   * - L5
     - The derivative's LEF has another size and pin places, so a view named ``fprs`` could be mixed with release 1.2's by the chip.
     - minor
     - Every hand-off view names the cell ``fprs_lp``, while the RTL top and sign-off stay ``fprs``.
     - the view check's ten name checks, each seen to fail on its damaged copy (``make lp-handoff-check-bad``, run r26)
   * - L6
     - The constraints found the AXI gate by a pattern on its cell and an ``axi`` and ``gate`` name, which the banks' ``fprs_clock_gate`` instances can match.
     - minor
     - The derivative's constraints find the gate by its instance name and stop with an error if it is missing.
     - sign-off's ``sdc`` and ``clocks`` checks of run r26; ``axi_clk`` reaches its 155 registers
   * - L7
     - With ``scan_en`` free every gate appears open, and the drop near the stacks is set by the SRAMs' fixed 9 mW, not by the logic.
     - minor
     - Sign-off's power runs in ``func``, whose constraints hold ``scan_en`` at 0, and the IR drop is checked on the derivative's own outline and straps.
     - sign-off's ``power`` and ``ir`` checks of run r26
   * - L8
     - The equivalence checks prove the derivative's netlist against its own patched RTL only.
     - minor
     - The register diff of the ECO flow runs between release 1.2's synthesized netlist and the derivative's with gates taken as enables, and must end on a proof with only the listed load changes cut. The four result bits that only the derivative has are listed as added and replaced by free inputs.
     - ``make lp-release-diff``: 492 history bits cut, 4 added, the other 7,341 registers equal release 1.2's; fault ``lp_register_not_listed``
   * - R44
     - A sub-make in the grade's or the derivative's folder took release 1.1's exported netlist as its floorplan's prerequisite, so a new netlist of its own would have left its floorplan and placement as they were.
     - minor
     - The grade's and the derivative's sub-makes name their own netlist.
     - ``make -p`` of the sub-make lists the folder's own netlist as the floorplan's prerequisite
   * - R45
     - On the derivative's outline the row just above the keep-out kept its sites, while its rail, which reaches 9 nm into the keep-out, was cut there, so 20 cells above the keep-out were off the VDD grid.
     - minor
     - A row whose rail reaches into the keep-out stops at it too. Release rows are unchanged, because their rails stay at least 0.1 um clear.
     - the grid check of the placement stage on the derivative's outline; release 1.1's floorplan DEF unchanged
   * - R46
     - The views' clock tree path spans every sink, and the derivative's gated branches widen it to 107 to 157 ps at FF against release 1.2's 94 to 116 ps. The hand-off harness, whose chip captures at the path's late end, found output hold 0.3 ps short at ``add_iss_src1_data[30]`` although sign-off gave the block +44 ps.
     - minor
     - The derivative's layout stages repair output hold 25 ps past the budget, a negative minimum delay on every output, on top of the flow's 25 ps hold margin, and port registers keep the buffer behind their gate. Sign-off and the views time the budgets as written.
     - ``make lp-output-hold`` and the harness of ``make lp-handoff`` (run r34): worst output hold at FF +52.0 ps in the layout's own timing, +57.9 ps at sign-off and +20.3 ps in the harness
   * - S1
     - The released scan check counts every ``SDFH`` instance and needs each on a traced chain and each scan enable on the ``scan_en`` tree. On the spare layout it reads 7,833 of 8,153 scan flops on a chain and 320 enables off the tree.
     - serious
     - The check takes the spare list and leaves out a listed spare flop only if its D, SI, SE and clock pins hang on its own cluster's tie cell. Any other flop, a real one under a spare's name included, is counted.
     - ``make spare-check-bad`` (run r28): the scan check without the list fails (``chain_cover`` 7,833 of 8,153), a spare flop with its SE cut fails it (7,833 of 7,834), a real flop under a spare's name fails the spare check (``ties``, ``fixed``, ``open``); on the spare layout 320 of 320 spare flops are left out and the check passes
   * - S2
     - ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5`` and ``XOR2xp5`` match ``*xp*_ASAP7*``, which synthesis and repair never use, so a change derived by synthesis could not map onto them.
     - serious
     - The mix uses ``x1`` sizes of kinds that release 1.2's netlist already holds, in R-Vt.
     - the spare check's ``dont_use`` item against the layout's don't-use list (run r28)
   * - S3
     - On a square grid of pitch p the farthest point is p from every grid point, before the cluster's own spread and the edge margin, so a 12 um pitch gave 15.6 to 17.8 um at the east edge, and dropping points under the stacks left the channel between them up to 21.9 um from a spare.
     - serious
     - A 10 um pitch with the outer lines within half a pitch of the core edge, and points moved rather than dropped. One cell of each kind is placed first, because with the widest cells first an ``AO21`` stood 12.01 um from a port buffer on the east edge in the first trial. Taps and end caps are not counted, since no change connects to them.
     - the spare check's ``reach`` item on the routed spare layout: at most 11.83 um (``tielo``) over 55,782 logic cells (run r28); 15.09 um on the copy with a cluster removed
   * - S4
     - The routed spare layout needs release 1.1's flow, the ECO's route and the spare stage's route, which CI cannot build in its 20 minutes.
     - serious
     - CI places the spares on its own placed database of release 1.1 and runs the spare check, the scan check with the list and the damaged copies there, from placement and connectivity. The routed check runs in ``make signoff``.
     - CI's ``spare-placement`` and ``spare-placement-bad`` steps (49 s), and CI's time on a clean clone: 17 minutes 33 s alone (run r29)
   * - S5
     - Release 1.2's final DEF holds 5,333 um2 of fill, not 7,500 um2 of free area, and a 14-cell cluster is 1.60 um2.
     - minor
     - The specification gives the table from the stage's own report. A cluster of 16 cells is 7.29 um of row (1.97 um2), and 160 clusters take 2,560 cells and 314.9 um2, 5.9% of the fill.
     - the spare stage's and the spare check's report (run r28)
   * - S6
     - 2,673 of release 1.2's 7,833 scan-in hops carry a hold buffer, and a used spare flop stitched into a chain adds two hops with a clock from another leaf net, while a metal-only change has only the cluster's cells for delay.
     - minor
     - Each cluster has three ``BUFx2``, two of them meant for hold.
     - run r30: release 1.6's flop on chain 6 left its hop out at 25.6 ps of hold at FF without a buffer, and at 38.4 ps with ``spare_r00_c05_buf_3`` on it; the hop in has 32.5 ps
   * - R47
     - Sign-off's ``[frozen]`` item ``clock_tree`` counts each of the 320 added spare flops as a change of the tree, although their clock pins are tied low. The item takes every added flip-flop as a new sink, whatever drives its clock pin.
     - minor
     - The spare flops are listed under ``except`` (``spare_r*_sdfh_*``) with that reason. The spare check's ``scan_and_clock`` item shows that no spare is on any of the 209 clock nets.
     - run r28: ``clock_tree`` failed with 320 changes in the first run and passes with the exception; the spare check passes
   * - C1
     - CI's placed spare database is release 1.1's placement, which lacks release 1.2's saturation cones, so a change derived there would use about 230 spares and differ in nine registers, against two registers on release 1.5's layout.
     - serious
     - The derivation, the stage and their checks run in ``make signoff`` on release 1.5's routed layout. CI runs the patched copy's function checks.
     - run r30: the register diff against release 1.2 lists ``u_regs.rsp_rdata_q[24]`` alone beside the added flag, and the derivation takes eight layout nets for the flag and three for bit 24, mapped onto 13 spares
   * - C2
     - Release 1.2's chains are nine of 490 flops and seven of 489, and the scan check allows a spread of one, so a flop stitched into a 490-flop chain fails it.
     - serious
     - The assignment looks for the flop only on hops of the chains of 489, and weighs the distance to the logic and to both ends of the hop.
     - run r30: ``spare_r00_c05_sdfh_2`` between ``u_regs.axi_clk_en_q`` and ``u_regs.rsp_rdata_q[17]`` on chain 6; the floorplan and scan check gives chains of 489 to 490 and ``chain_cover`` 7,834 of 7,834, the scan shift passes through 16 chains with the traced list, and the copy with the flop bypassed fails ``chain_cover``
   * - C3
     - An ``except`` name for the used flop can match no change, which fails the frozen table, since the flop already stands in the start layout.
     - serious
     - The table had no ``except`` in the first run. That run printed the flop as the one ``clock_tree`` change (its clock pin moved from the tie cell to ``clkbuf_leaf_143_clk``), so the table now excepts that name alone. The spare check holds the leaf's buffer and its other 42 sinks to release 1.5's.
     - run r30: ``clock_tree`` failed with 1 change in the first run; the spare check's ``flag_clock`` item passes and fails on the copy with the flop on another leaf
   * - C4
     - Every other configuration's CI step runs coverage, and CI took 17 min 33 s with about 2.5 minutes left, so one more function step of about 145 s would leave no margin.
     - serious
     - The new step runs with coverage and mutants. The three layout chains run side by side on a quarter of the cores and the function steps on the rest, and the grade's function step checks only its design file, because its copy and testbench are release 1.2's byte for byte.
     - CI on a clean clone of commit 3a7c1cd: 32 of 32 steps in 20 min 8 s beside the release run at a median load average of 15 on 15 cores, ``metal-function`` with coverage 3 of 3 and mutants 2 of 2 in 293 s (run r33); on a clean clone of commit f78f770 with nothing else running, 32 of 32 in 10 min 25 s (run r35). The former arrangement took 27 min 13 s beside run r32.
   * - C5
     - Release 1.2's derivation stops on a register that the layout lacks and builds new cells from ``AND2x2``, ``OR2x2`` and L-Vt inverters, which are not spare kinds.
     - minor
     - A derivation of its own takes the added register as a new input, keeps the changed register's old data net and covers the added case with layout nets, and synthesis maps what is left onto the spare table's logic kinds alone.
     - run r30: the mapping report lists 5 ``NAND2x1``, 3 ``NOR2x1``, 3 ``INVx1`` and 2 ``AO21x1``, all R-Vt
   * - C6
     - The spare check could not know the flop's clock, scan enable and hops or a hold buffer, the reach would count used spares, and an item that compares vias would report the vias that the router moves on M1 pins without changing the M1 mask.
     - minor
     - The stage writes the full list of used pins with their nets and roles, the spare check exempts only listed spares and gives reach over the unused ones, and a comparison of the GDS layer by layer judges the masks.
     - run r30: the spare check passes on the layout and fails on a used spare left on its tie, an unused spare connected and the flop on another leaf; the GDS comparison finds 12 layers changed, M2 to M7 and V1 to V6, and fails on a copy with one cell moved
   * - R48
     - Sign-off's ``[frozen]`` item ``layers`` for M1 counted 33 changes, each a new ``VIA12`` on the M1 pin of a used spare or of a released cell that takes a new net. A pin on M1 cannot be reached without one.
     - minor
     - The table keeps ``base_layers`` and leaves ``layers`` out, with that reason. The comparison of the GDS by layer finds M1 and every layer below it unchanged.
     - run r30: ``layer/M1`` failed with 33 changes in the first run; ``make metal-gds-compare`` passes
   * - R49
     - The hand-off shift constraints held ``scan_en`` at 1 at its port. The kit's integrated clock gate has conditional arcs from ``CLK`` to ``GCLK``, and with its test enable held at 1 the timer of the view checks disables the one arc that carries the rising clock, so on the hand-off netlist no register behind a clock gate launched or captured a path in shift: the 155 behind the AXI clock gate in every release, and in release 1.4 the 5,905 behind its gates. The netlist check compared worst figures alone, so it passed wherever sign-off's worst shift hold lay outside those registers.
     - serious
     - The shift constraints hold ``scan_en`` at 1 at every pin that it reaches through its buffers and inverters except the clock gates' test enables, which stay free, so every gate passes the clock; sign-off gives ``scan_en`` the scan ports' budget in shift. The netlist check fails on any endpoint that the sign-off run's timing of its mode and corner lists and the hand-off session leaves without a path, and the damaged views hold ``scan_en`` at the port again, which ``netlist_shift_fast`` must find.
     - run r36: on run r35's hand-offs the new check fails ``netlist_shift_slow`` and ``netlist_shift_fast`` of all five (release 1.2: 359 of 16,683 hold endpoints without a path; release 1.4: 12,601 of 17,225) and passes the func checks; after the mend every hand-off check passes, release 1.4's ``netlist_shift_fast`` at 22.7 against sign-off's 22.7 ps with 8,124 of 24,363 register data pins without a hold path against 20,276 before, and each bad case finds the port held again
