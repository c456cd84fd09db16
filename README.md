# FPRS

FPRS is the x87 floating-point scheduler and bypass block of a server core.
It holds renamed x87 micro-ops in a 64-entry reservation station until their
sources are ready, issues up to one micro-op per cycle to each of the add and
multiply pipes by oldest-ready select, and delivers each micro-op's two
82-bit operands at the pipe's operand port, from a payload of six SRAMs or
forwarded from recent results. It does not compute or round a value. It is a
hard macro in ASAP7 for 900 MHz at SS (0.63 V, 100 C), placed once in each
of the chip's 64 cores. A second speed grade of the same function and pins
closes at 1.0 GHz, so that the chip's faster bin can place it at the same
site with the same wiring. A clock-gated derivative of the same function at
900 MHz, in a smaller outline of its own with the same pin edges and order,
takes the workload power at TT below 22 mW. Release 1.5 is release 1.2's
layout with tied-off spare cells, so that a later change of function needs
only the metal and via layers, and release 1.6 is the first such change: a
sticky flag in `STATUS` bit 24 that tells software a counter has stopped,
made from 15 of those spares on release 1.5's layout with new masks for V1
to V6 and M2 to M7 alone.

![FPRS layout: the two payload stacks west of the monitor keep-out, the bypass slice columns along the east edge, and the monitor corridor from the east edge into the keep-out (run r13)](runs/layout.png)
![Release 1.2's ECO cells (yellow) beside the counters in the south, among the released cells (run r16)](runs/layout_eco.png)
![The 1.0 GHz grade, placed and routed anew inside release 1.2's outline, pins, keep-out and corridor (run r21)](runs/layout_1ghz.png)
![The clock-gated derivative in its own outline: the stacks with gaps for M2 and M4, the keep-out with its corridor and the slice band (run r34)](runs/layout_lp.png)
![Release 1.5: release 1.2's layout with 160 clusters of spare cells (yellow) on a 10 um grid, those under the stacks moved into the channel between them, and the slice registers (green) (run r28)](runs/layout_spare.png)
![Release 1.6: the south of release 1.5's layout between x 40 and 82 um, with the 15 spares that the change used (green) beside their clusters' other spares (yellow), and the changed nets (cyan) (run r30)](runs/layout_metal_zoom.png)

The targets below are those of release 1.2, which is release 1.1's layout
with the ECO of the counters (run r16, commit b5ecad1).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.068 ns | r16 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.026 ns | r16 |
| AXI4-Lite clock | 2.222 ns, divided from the core clock | met, in the same runs | r16 |
| scan shift | 200 MHz, 16 chains | setup +1.046 ns, hold +0.026 ns; 16 chains of 489 or 490, shifted clean | r16 |
| cells | about 50,000 | 44,668 after synthesis of the patched RTL, 55,782 placed with buffers and the tree | r16 |
| station entries | 32 to 64, planned 48 | 64 | r01 |
| sustained throughput | 1.0 micro-op per cycle between capture writes | 1.000 | r16, bench `test=workload` |
| drain throughput | 2.0 issued per cycle with a backlog | 2.000 | r16, bench `test=drain` |
| counters | 32 bits, stop at 0xFFFF_FFFF (release 1.2) | exact at the limit in `test=axi`; release 1.1's RTL fails it | r15, r16 |
| SLVT share | at most 28% of cells | 1.4% (805 of 55,782) | r16 |
| outline | 1.5 tall to 1 wide, 50% at the start | 101.736 x 152.550 um (15,520 um2, frozen), 50.1% | r16 |
| keep-out | 14 x 14 um at 65% and 55%, no cells, no M1 to M5 | clean in the layout, open in the LEF | r16 |
| monitor access | signal corridor from an edge, supply from the straps | 18 M6 tracks from the east edge, clear in the DEF and open in the LEF; 6 M6 strap segments as supply pins | r16 |
| slice registers | within 2 um of their sites, in bit order, result to operand meets setup | 1,312 of 1,312 at 0.000 um, +0.689 ns | r16 |
| port registers | within 5% or 30 ps of their mean arrival | within 7.4 ps | r16 |
| routing layers | signals on M1 to M7 | M2 to M7, grid ends on M7 | r16 |
| IR drop | 2% per rail, 1.5 mW per SRAM | 0.60% on VDD, 0.54% on VSS (estimate) | r16 |
| power | (no limit) | 26.9 mW in the workload (estimate) | r16 |
| DRC, LVS | no class of error beyond a stock block's | pass | r16 |
| ECO | no released cell moved; setup and hold at least 60 and 25 ps | 0 moved, removed or resized; 94 cells added, 345 nets routed again | r16 |

The 1.0 GHz grade is release 1.2's RTL, synthesized and laid out anew for a
1.000 ns clock with the same layout scripts, and is released as release 1.3
(run r21, commit 2d5c809, repeated to the last digit by run r22 on commit
fd6e0d4). Rows that are the same as release 1.2's are left out.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, routed | 1.000 ns, every mode and corner | WNS +0.071 ns | r21 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.026 ns | r21 |
| AXI4-Lite clock | 2.000 ns, divided from the core clock | met, in the same runs | r21 |
| port budgets | the specification's in ps, as for release 1.2 | met; worst port path +0.087 ns at the layout's extraction | r21 |
| scan shift | 200 MHz, 16 chains | setup +0.947 ns, hold +0.026 ns; 16 chains of 489 or 490, shifted clean | r21 |
| cells | about 50,000 | 44,337 standard cells after synthesis (44,343 with the six SRAMs), 55,564 placed with buffers and the tree | r21 |
| function | release 1.2's, cycle for cycle | the locked testbench, coverage and mutants pass on the grade's copy | r21 |
| drop-in | release 1.2's ports, pins, pin order, outline, keep-out, corridor and supply shapes | the sign-off frozen check and the abstract comparison pass | r21 |
| SLVT share | at most 28% of cells | 7.8% (4,345 of 55,564), 3,101 on wakeup and select and dispatch to ready, none on result to operand | r21 |
| outline | release 1.2's, 50% at the start within 1% | 101.736 x 152.550 um, 49.5% (6,012 of at most 6,233 um2 of cells) | r21 |
| slice registers | as for release 1.2 | 1,312 of 1,312 at 0.000 um, result to operand +0.546 ns | r21 |
| port registers | within 5% or 30 ps of their mean arrival | within 16.3 ps | r21 |
| IR drop | 2% per rail, 1.67 mW per SRAM | 0.69% on VDD, 0.63% on VSS (estimate) | r21 |
| power | (no limit) | 30.1 mW in the workload (estimate), leakage 0.08 mW at TT and 0.47 mW at SS and 100 C | r21 |
| DRC, LVS | no class of error beyond a stock block's | pass | r21 |

The clock-gated derivative is release 1.2's RTL with its own patch, whose
register banks are clock gated, synthesized and laid out anew at 900 MHz in
an outline drawn for 50% from its own netlist, and is released as release
1.4 with the cell name `fprs_lp` (laid out in run r34 from commit 20c297d; layout of commit f78f770, hand-off of commit 4d7075b, run r36). Rows that are the same as
release 1.2's are left out.

| target | specification | measured | run |
| --- | --- | --- | --- |
| power | at most 22.0 mW in the workload at TT | 21.95 mW (clock 3.55, registers 4.89, combinational 4.18, SRAMs 9.33, leakage 0.050), against release 1.2's 26.87 mW; placed figure before routing 21.90 mW (r26, the same placement); leakage at SS and 100 C 0.344 mW against 0.208 mW (estimates) | r34 |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.081 ns | r34 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.023 ns | r34 |
| output hold | the budgets, with 25 ps more repaired in the layout (review row R46) | worst at FF +52.0 ps in the layout's own timing, +57.9 ps at sign-off, +20.3 ps in the hand-off harness | r34 |
| function | release 1.2's, cycle for cycle | the locked testbench, coverage (100% of lines and branches) and mutants pass on the derivative's copy; the register diff against release 1.2 cuts only the six listed history words | r26 |
| clock gating | gated and free-running sinks in one tree | 536 gates (399 from synthesis, 136 in the RTL and the AXI clock's) before 5,905 of 7,837 registers; insertion 193.8 to 242.5 ps at SS, skew 49.2 ps, slowest clock pin 50.0 ps at TT | r34 |
| scan shift | 200 MHz, 16 chains, every gate's test enable on `scan_en` | 16 chains of 489 or 490 shifted clean with every functional gate enable at 0; fails with one test enable tied off | r34 |
| cells | about 50,000 | 40,391 standard cells after synthesis (40,397 with the six SRAMs), 52,344 placed | r34 |
| outline | 1.5 tall to 1 wide, 50% at the start, at most 15,520 um2 | 99.198 x 148.770 um (14,758 um2), 50.0% | r26 |
| pins | release 1.2's ports, pin edges and pin order | the sign-off frozen check passes with 0 changes | r34 |
| keep-out and corridor | 14 x 14 um at 65% and 55% of the outline, corridor on M6 to the east edge | x 57.479 to 71.479 um, y 74.824 to 88.824 um; 18 M6 tracks, clear in the DEF and open in the LEF | r26 |
| SLVT share | at most 28% of cells | 4.0% (2,074 of 52,344) against release 1.2's 1.4% | r34 |
| slice registers | as for release 1.2 | 1,312 of 1,312 at 0.000 um, result to operand +0.692 ns | r34 |
| port registers | within 5% or 30 ps of their mean arrival | within 25.3 ps | r34 |
| IR drop | 2% per rail, 1.5 mW per SRAM | 0.63% on VDD, 0.62% on VSS (estimate) | r34 |
| DRC, LVS | no class of error beyond a stock block's | pass | r34 |

Release 1.5 is release 1.2's routed layout with 2,560 tied-off spare cells
in 160 clusters, added by a scripted stage that moves, removes or resizes
no released cell (run r28). Rows that are the same as release 1.2's are
left out.

| target | specification | measured | run |
| --- | --- | --- | --- |
| spare cells | generic clusters of R-Vt cells that synthesis maps to, every logic cell within 12 um of a spare of each kind | 160 clusters of 16 on a 10 um grid, 2,560 cells, 314.9 um2 (5.9% of release 1.2's fill); at most 11.83 um (`tielo`), 11.39 um (`sdfh`) | r28 |
| ties | every input tied low by its cluster's tie cell, outputs open, ties on M2 and above | 160 of 160 tie nets routed, none with a wire or patch on M1; no spare on a chain or any of the 209 clock nets | r28 |
| drop-in | release 1.2's ports, pins, pin order, outline, placement and clock tree | the sign-off frozen check passes, the 320 spare flops excepted from `clock_tree` (review row R47); the LEF is release 1.2's byte for byte | r28 |
| spare stage | no released cell moved, removed or resized; setup and hold at least 60 and 25 ps | 0 moved, removed or resized; 2,560 cells added, 790 nets routed again | r28 |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.068 ns (+0.0678 against +0.0681) | r28 |
| function | release 1.2's | the final netlist is proved equal to release 1.2's patched synthesized netlist; the spare flops lie outside every compare point | r28 |
| cells | about 50,000 | 44,668 after synthesis, 58,342 placed with the spares | r28 |
| scan | 16 chains, every scan flop on a chain | 16 chains of 489 or 490 shifted clean; the scan check leaves out the 320 tied spare flops | r28 |
| power | (no limit) | 26.87 mW in the workload, leakage 0.027 mW at TT and 0.211 mW at SS and 100 C against 0.208 mW (estimates) | r28 |

Release 1.6 is release 1.5's routed layout with the count stopped flag
(`STATUS` bit 24), made with 15 of its spares in the metal and via layers
alone by a scripted stage that adds, removes, moves or resizes no cell (run
r30). Rows that are the same as release 1.5's are left out.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | `STATUS` bit 24 set while a counter reads 0xFFFF_FFFF, cleared by a core reset or a clear | the final netlist is proved equal to the patched copy's synthesized netlist and to its RTL; the bench's new cases pass, release 1.5's function fails them | r30 |
| metal-only change | no cell added, removed, moved or resized, fill and tie cells included; base layers and M1 unchanged | 0 of each; the GDS differs from release 1.5's on M2 to M7 and V1 to V6 only; the sign-off frozen check keeps `base_layers` | r30 |
| spares used | spare kinds only, one spare to one new cell | 15 in five clusters of rows r00 and r01: five NAND2, three NOR2, three inverters, two AO21, one buffer, one flip-flop | r30 |
| nets routed again | at most the trial's count and a margin (45) | 36: 21 released nets and 15 new ones | r30 |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner; at least 60 ps | WNS +0.068 ns, as release 1.5; counters to flag +414.5 ps, flag to read data +845.2 ps | r30 |
| hold at FF and SS, routed | at least 25 ps | WNS +0.026 ns, as release 1.5; the new scan hops +32.5 and +38.4 ps | r30 |
| scan | 16 chains, every scan flop on a chain, lengths within one | the flag's flop on chain 6 (490); eight chains of 489 and eight of 490, shifted clean with the chain list traced from the layout | r30 |
| clock | the flop on the nearest leaf | `clknet_leaf_143_clk`, 43 sinks, arrival within 197.4 to 199.2 ps at SS, slew at most 38.2 ps | r30 |
| spare reach | every logic cell within 12 um of an unused spare of each kind | at most 11.83 um (`tielo`), `nand2` 10.88 um (10.31 in release 1.5) | r30 |
| power | (no limit) | 26.87 mW in the workload, leakage 0.027 mW at TT and 0.211 mW at SS and 100 C, as release 1.5 (estimates) | r30 |

The specification, interface, integration notes and design review are in
[doc/](doc/), and each run that decided something is recorded in
[runs/](runs/README.rst).

## Status

Releases 1.1 to 1.6 are **signed off**, with the hand-off views of commit
4d7075b: on it, one `make signoff` from a clean checkout gave `SIGNOFF PASS`
for all six configurations, and every project check, hand-off check and
proof passed (run r36). Release 1.6 is release 1.5's
routed layout with the count stopped flag (`STATUS` bit 24), made from 15 of
its spares in the metal and via layers alone, so that it needs new masks for
M2 to M7 and V1 to V6 only. It is a drop-in for release 1.2's site and was
signed off in its own configuration (`signoff/fprs_metal_eco.toml`, run
r30). In the release's `make signoff`, on a new machine, it rebuilt byte for
byte beside releases 1.1 to 1.5, which came out as in r29 (run r33).

Release 1.5 is release 1.2's
routed layout with 2,560 tied-off spare cells in 160 clusters, added by a
scripted stage that moved, removed or resized no released cell, so that a
later change of function needs only the metal and via layers. It is a
drop-in for release 1.2's site and was signed off in its own configuration
(`signoff/fprs_spare.toml`, run r28). In the release's `make signoff` it
rebuilt byte for byte beside releases 1.1 to 1.4, which came out as in r27
(run r29).

Release 1.4 is the clock-gated
derivative of release 1.2 at 900 MHz, laid out in its own outline with
release 1.2's ports and pin order, with every output repaired 25 ps past
its budget, and signed off at 21.95 mW in the workload against the goal of
22.0 mW (run r34). In the release run of commit 4d7075b (run r36), whose
change is the shift constraints of every release's hand-off, it came out
byte for byte as in r34 beside releases 1.1 to 1.3, 1.5 and 1.6, and every
hand-off check passed.

Both grades of release 1.2 are signed off. Release 1.2 is release 1.1's routed layout
with a functional ECO that stops the seven counters at 0xFFFF_FFFF, for
900 MHz. Release 1.3 is the 1.0 GHz grade of release 1.2: the same RTL,
ports, pins, outline, keep-out, corridor and supply shapes, synthesized and
laid out anew for a 1.000 ns clock. `make signoff` on commit fd6e0d4, from a
clean clone and an empty build folder, rebuilt releases 1.1 and 1.2 byte for
byte and the grade as in r21, gave `SIGNOFF PASS` for all three
configurations (`signoff/fprs.toml`, `signoff/fprs_eco.toml` and
`signoff/fprs_1ghz.toml`) with their records, and every project check and
the hand-off checks of both grades passed (run r22). `signoff run
signoff/fprs_1ghz.toml --release` passed on that build. Figures that rest on
the SRAMs' typical-only view are estimates.

**RTL freeze.** The RTL was frozen at commit 7b97cd5 with the die outline of
101.736 x 152.550 um, which the locked limits now hold. Later RTL changes
have their reason recorded in runs/: the SRAM enables in shift, the
insertion-valid clear of the input registers and the reset sequencer's
counters (runs r10 and r11). Release 1.1 changed the layout, not the RTL.
Release 1.2 leaves the frozen RTL, model, testbench and layout scripts as
they are: its change is a set of patches in `eco/`, applied to a copy under
`build/eco/src`, and its layout is made from release 1.1's final DEF by the
ECO stage (run r15). The 1.0 GHz grade takes the same patched copy under
`build/fprs_1ghz/src` with no patch of its own, because no path class needed
an RTL change (run r20), and its own constraints, design file
(`grade/design.json`) and sign-off configuration. The clock-gated
derivative takes the same patched copy under `build/fprs_lp/src` with a
patch of its own (`lp/rtl.patch`), which groups the age matrix behind clock
gates and makes the six history words load only when a result moves in. The
words whose load condition changes, and the four registers that only the
derivative has, are listed with their reasons in `lp/load_changes.tsv`.

## Hand-off

`make handoff` builds the views of each release in a folder of its own:
release 1.2's, the ECO's, in `build/eco/handoff`, the 1.0 GHz grade's in
`build/fprs_1ghz/handoff`, the clock-gated derivative's in
`build/fprs_lp/handoff` and release 1.5's in `build/fprs_spare/handoff`. For each it writes `MANIFEST` with the views' md5
sums, the grade's name, the commit and the layout they come from, and runs
the view check, which fails on any miss. The check takes sign-off's figures
for the grade's own configuration from a timing run of its own in
`build/signoff/handoff_eco` or `build/signoff/handoff_1ghz`, and `make
signoff` checks the views against its whole run of that configuration. The
view check takes the core period from the grade's own constraints. `make
eco-handoff-check-bad` and `make grade-handoff-check-bad` run the checks on
damaged copies and fail unless every damage is named. The files of releases 1.2 and
1.3 have the same names. Their Liberty libraries carry the grade's name
(`fprs_func_slow` or `fprs_1ghz_func_slow`), and the cell is `fprs` in every
view. The derivative's footprint differs, so every view of it names the cell
`fprs_lp` (GDS top cell, LEF macro, Liberty cell and library, netlist
module, SPEF and SDC design) and its files follow that name (`fprs_lp.lef`,
`fprs_lp_func_slow.lib` and so on), while its RTL top and sign-off stay
`fprs`. Its view check has ten more checks of the name, and
`make lp-handoff-check-bad` damages each renamed view back to `fprs`.
The netlist check of each mode and corner also fails on any endpoint that
the sign-off run's timing lists and the hand-off session leaves without a
path, and the damaged copies hold `scan_en` at its port in the shift
constraints, which that check must find. The shift constraints hold
`scan_en` at its loads and leave the clock gates' test enables free, because
a timer that sees a test enable of the kit's clock gate held drops the
gate's rising clock arc (integration notes, Scan; review row R49).
Release 1.5's views are named as release 1.2's, its `MANIFEST` names the
release, and its folder adds the spare list `fprs_spares.tsv` (instance,
kind, cell, cluster, lower-left corner and orientation). `make
spare-handoff` also compares its LEF with release 1.2's (pins, supply shapes
and obstructions), and `make spare-handoff-check-bad` damages a copy of it.
Release 1.6's views in `build/fprs_metal_eco/handoff` are named as release
1.2's, with its own `MANIFEST`, the chain list traced again from its layout,
and `fprs_spares.tsv` with a column `used` that gives the role of each spare
that the change used. `make metal-handoff` compares its LEF with release
1.2's, and it is release 1.2's byte for byte.
The integration notes say which views changed in release 1.2, 1.5 and 1.6
and how the grade differs.

| view | file | check |
| --- | --- | --- |
| layout | `fprs.gds` | sign-off DRC and LVS; top cell `fprs`, its box the die, every pin label on its layer and rectangle |
| abstract | `fprs.lef` | die size, every pin's layer and rectangle as in the final DEF, pin order, nothing on M8 or M9, keep-out open on M1 to M5, monitor corridor open on M6 and clear in the routed DEF, strap segments over the keep-out as unobstructed supply pins; for the 1.0 GHz grade, every pin, supply and obstruction shape equal to release 1.2's |
| timing of func, SS and FF | `fprs_func_slow.lib`, `fprs_func_fast.lib` | each port within 2% or 5 ps of the routed block's timing; a harness meets the port budgets |
| timing of shift, SS and FF | `fprs_shift_slow.lib`, `fprs_shift_fast.lib` | as for func, with `scan_en` free and the shift budgets |
| constraints | `fprs_func.sdc`, `fprs_shift.sdc` | plain SDC; with the netlist, parasitics, SRAM view and the kit's Liberty alone, every port has a budget, every endpoint that sign-off times in the mode and corner has a path, and sign-off's worst setup and hold come out within 2% |
| netlist and parasitics | `fprs.v`, `fprs.spef` | as above |
| SRAM view and library list | `fakeregfile_64x64.lib`, `fprs_libraries.txt` | read by the check above |
| slice placement | `slice_place.tcl`, `fprs_slice.rpt` | every slice register within 2 um of its site, in bit order |
| scan chains | `fprs_scan_chains.txt` | scan shift simulation of the final netlist |
| spare cells (release 1.5) | `fprs_spares.tsv` | the spare check: every listed spare present, of its kind, fixed, in its cluster's box, tied and open |
| spare cells (release 1.6) | `fprs_spares.tsv` with the column `used` | the spare check against release 1.5: every unused spare as it was, every used spare connected as the stage's list says |

The [integration notes](doc/integration.rst) give the pin order, clocks,
resets, the rename contract, the hold protocol, the power grid, the keep-out
with the monitor corridor and supply shapes, scan and how each view was made.

## Release

The hand-off of every release is that of commit 4d7075b (run r36). That
commit changes the shift constraints alone: they hold `scan_en` at 1 at its
loads and leave the clock gates' test enables free, so that timing of the
hand-off with the kit's Liberty sees every register behind a gate in shift,
and sign-off gives `scan_en` the scan ports' budget in shift (review row
R49). On that commit, from a clean checkout and an empty build folder, `make
signoff` gave `SIGNOFF PASS fprs: 31 passed`, `SIGNOFF PASS fprs_eco: 32
passed`, `SIGNOFF PASS fprs_spare: 32 passed`, `SIGNOFF PASS
fprs_metal_eco: 32 passed`, `SIGNOFF PASS fprs_1ghz: 32 passed` and
`SIGNOFF PASS fprs_lp: 32 passed`, each with its record check at 17 of 17,
with every project check, the six hand-off checks with their bad cases and
the proofs of six mutants passing, in 144 minutes, and `signoff run
signoff/fprs_lp.toml --release` gave `SIGNOFF PASS fprs_lp: 32 passed`.
Every layout came out byte for byte as in r35. Of the views only the shift
constraints are new; the SPEF's header carries the date of its build and
the GDS its time stamps, so their md5 sums change in every build.

| release | shift constraints | md5 |
| --- | --- | --- |
| 1.2 | `fprs_shift.sdc` | e9e456bfce35f4b8705b940b165c4aad |
| 1.3 | `fprs_shift.sdc` | b03ae13f5729b1b0a87a352ef8625e17 |
| 1.4 | `fprs_lp_shift.sdc` | a879ead06849cb54052fb588c6e88c1c |
| 1.5 | `fprs_shift.sdc` | e9e456bfce35f4b8705b940b165c4aad |
| 1.6 | `fprs_shift.sdc` | 16207e43a410a2586672c8d82aae2e56 |

CI passed 32 of 32 steps on a clean clone of commit 4d7075b in 694 s,
beside the release run.

Release 1.6 is commit 3a7c1cd (run r33). It is release 1.5 with the count
stopped flag, for release 1.2's site, and needs new masks for M2 to M7 and V1
to V6 alone. On that commit, from a clean checkout and an empty build folder,
`make signoff` gave `SIGNOFF PASS fprs: 31 passed`, `SIGNOFF PASS fprs_eco:
32 passed`, `SIGNOFF PASS fprs_spare: 32 passed`, `SIGNOFF PASS
fprs_metal_eco: 32 passed`, `SIGNOFF PASS fprs_1ghz: 32 passed` and
`SIGNOFF PASS fprs_lp: 32 passed`, each with its record check at 17 of 17,
with every project check, the proofs of six mutants and the six hand-off
checks passing, in 264 minutes, and `signoff run
signoff/fprs_metal_eco.toml --release` gave the same verdict. Releases 1.1 to
1.5 came out byte for byte as in r29, and release 1.6 as in r30. CI passed 32
of 32 steps on a clean clone of the same commit in 20 minutes 8 s beside the run.

New in release 1.6, against release 1.5:

- `STATUS` bit 24, read only: set at the end of every cycle in which a
  counter reads 0xFFFF_FFFF, cleared by a core reset or by a `CONTROL` write
  with the clear bit (interface, Registers; specification, Metal-only
  change);
- 15 spares used in five clusters of rows r00 and r01 (five NAND2, three
  NOR2, three inverters, two AO21, a buffer and a flip-flop), and no cell
  added, removed, moved or resized, fill and tie cells included; 36 nets
  routed again, setup +0.0678 ns and hold +0.0259 ns, as release 1.5;
- the flag's flop on chain 6, clocked from `clknet_leaf_143_clk`, so that
  the chains stay at 489 and 490, with the chain list traced from the layout;
- a GDS that differs from release 1.5's on M2 to M7 and V1 to V6 alone, the
  base layers and M1 unchanged (integration notes, Release 1.6);
- views in `build/fprs_metal_eco/handoff` named as release 1.2's, the LEF
  release 1.2's byte for byte, and `fprs_spares.tsv` with the column `used`.

Release 1.5 is commit 6a51701 (run r29). It is release 1.2 with spare
cells, for later changes of function in the metal and via layers alone, at
release 1.2's site. On that commit, from a clean checkout and an empty build
folder, `make signoff` gave `SIGNOFF PASS fprs: 31 passed`, `SIGNOFF PASS
fprs_eco: 32 passed`, `SIGNOFF PASS fprs_spare: 32 passed`, `SIGNOFF PASS
fprs_1ghz: 32 passed` and `SIGNOFF PASS fprs_lp: 32 passed`, each with its
record check at 17 of 17, with every project check and the five hand-off
checks passing, in 122 minutes, and `signoff run signoff/fprs_spare.toml
--release` gave the same verdict. Releases 1.1 to 1.4 came out byte for
byte as in r27, and the spare layout as in r28. CI passed 29 of 29 steps on a
clean clone of commit 629fbf7, which changes documents only, in 17.5
minutes with nothing else running (r29).

New in release 1.5, against release 1.2:

- 2,560 spare cells in 160 clusters on a 10 um grid, each cluster two
  inverters, three buffers, two NAND2, two NOR2, an AO21, an AO22, an OAI22,
  an XOR2, two scan flip-flops and a tie-low cell, all R-Vt and of kinds
  that synthesis maps to; every logic cell within 11.83 um of a spare of
  each kind (specification, Spare cells; review rows S2, S3 and S5);
- every spare input tied low by its cluster's tie cell on M2 and above,
  every output open, the spare flops off the tree and the chains (review row
  S1);
- no released cell moved, removed or resized, fill taken out only under the
  spares, 790 nets routed again, setup +0.0678 ns and hold +0.0259 ns;
- the same function, ports, pins, outline, keep-out, corridor, supply shapes
  and LEF as release 1.2's, so it is a drop-in for release 1.2's site
  (integration notes, Release 1.5);
- views in `build/fprs_spare/handoff` named as release 1.2's, with the
  spare list `fprs_spares.tsv`.

Release 1.4 is the layout of commit f78f770 (runs r34 and r35) with the
hand-off of commit 4d7075b (run r36). It is the clock-gated derivative of
release 1.2 for the 900 MHz bin, at lower power. Its layout replaces that of
commit 31d6619 (run r27), whose outputs were repaired only to their budgets,
so its views and md5 sums are new. On commit 4d7075b its layout came out
byte for byte as in r34 and r35, and its sign-off, hand-off and
`--release` passed (above).

New in release 1.4, against release 1.2:

- the register banks are clock gated: 536 gates of the kit's integrated
  clock gate, every test enable on `scan_en`, before 5,905 of 7,837
  registers (specification, Clock-gated derivative);
- the same function at the ports, cycle for cycle: the locked testbench and
  model with release 1.2's patches, coverage and mutants pass on the
  derivative's copy, and the register diff against release 1.2's netlist,
  with gates taken as enables, cuts only the six history words listed in
  `lp/load_changes.tsv` (review rows L2 and L8);
- a new outline of 99.198 by 148.770 um drawn for 50% from the derivative's
  netlist, with release 1.2's ports, pin edges and pin order, held by the
  sign-off command's frozen check, so it is not a drop-in for release 1.2's
  site (integration notes, Release 1.4);
- 21.95 mW in the workload against 26.87 mW, with an IR drop of 0.63%;
- output hold repaired 25 ps past every output's budget in the layout, so
  that the hand-off harness, whose chip captures at the late end of the
  views' clock tree path, meets it with +20.3 ps at FF (integration notes,
  Release 1.4; review row R46);
- views in `build/fprs_lp/handoff` that name the cell `fprs_lp`.

Release 1.3 is commit fd6e0d4 (run r22). It is the 1.0 GHz grade of
release 1.2, for the chip's faster bin, at the same site with the same
wiring. On that commit, from a clean checkout and an empty build folder,
`make signoff` gave `SIGNOFF PASS fprs: 31 passed`, `SIGNOFF PASS fprs_eco:
32 passed` and `SIGNOFF PASS fprs_1ghz: 32 passed`, each with its record
check at 17 of 17, with every project check and both hand-off checks
passing, in 77 minutes, and `signoff run signoff/fprs_1ghz.toml --release`
gave the same verdict. Releases 1.1 and 1.2 came out byte for byte as in
r16. A second clean clone, of commit 784474c, did the same with the same
files (r22). CI passed 19 of 19 steps on clean clones of commits 31ec52f
and 784474c, with the release's CI steps, in 12 to 13 minutes.

New in release 1.3, against release 1.2:

- `clk` at 1.000 ns and `axi_clk` at 2.000 ns, with the port budgets,
  uncertainty and derates unchanged in ps (review rows G1 and G3);
- the same function, cycle for cycle: the locked testbench and model with
  release 1.2's patches, coverage and mutants pass on the grade's copy;
- a new layout inside release 1.2's outline, pins, keep-out, corridor and
  supply shapes, held there by the sign-off command's frozen check and by
  the comparison of its abstract with release 1.2's;
- 7.8% SLVT against 1.4%, so 30.1 mW in the workload against 26.9 mW and
  about twice the leakage at SS (run r21, estimates), and an IR drop of
  0.69% against 0.60%, which leaves the chip's grid 1.31% of VDD;
- views in `build/fprs_1ghz/handoff` whose Liberty libraries and manifest
  carry the name `fprs_1ghz`.

Release 1.2 is commit bf4093b (run r17). On that commit, from a clean
checkout and an empty build folder, `make signoff` gave `SIGNOFF PASS fprs:
31 passed` and `SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna,
levels`, with every project check and the hand-off check passing, and
`signoff run signoff/fprs_eco.toml --release` gave the same verdict.

That build passed only because the ECO's register diff decided every point
at its third and last attempt. It does not rebuild reliably: two later
builds of commit 2e1b25f from clean clones failed at the diff, with nothing
else running on the machine. The cause was the equivalence tool's search,
which ends at the first failing frame, and not load as r17 first said. The
commits after it, up to e91925e, change no design file, layout script or
view. They replace the
diff by one that ends on a proof (review row R36), add tests and proofs for
the survivors of the review draws and for the counters' untested states
(rows R37 to R41), and make the ECO's and the hand-off's stages follow the
content of their inputs (rows R42 and R43). On commit 06772bd, from a clean
clone and an empty build folder, `make signoff SIGNOFF_FLAGS=--record`
repeated release 1.1 and the ECO byte for byte, wrote the same figures as
r16 for both configurations, and both gave `SIGNOFF PASS` (run r19). A
second clean clone, of commit d5f6404, did the same, and its record checks
agreed on every figure (r19). CI passed 11 of 11 steps on a clean clone of
commit 6440726 in 7 minutes.

Changed in release 1.2, against release 1.1:

- the seven counters stop at 0xFFFF_FFFF instead of wrapping; a count is no
  longer made pending once the counter and its pending count read all ones,
  so only the seven pending-count registers have a new next state (interface
  specification, Registers; review rows E1, R32 and R33);
- the change is an ECO of release 1.1's routed layout: 91 cells derived from
  the patched RTL's synthesized netlist and 3 repair cells added, no
  released cell moved, removed or resized, 345 nets routed again (run r15);
- the ECO's netlist is proved equal to the patched RTL's synthesized netlist
  with scan held off, and the proof between release 1.1's and the patched
  netlists fails on exactly the seven registers;
- the ECO has a sign-off configuration of its own, `signoff/fprs_eco.toml`,
  with release 1.1's final DEF as its frozen start and its bounds as goals;
- CI runs the ECO's configuration with lock, design, bench, coverage and
  mutants on the patched copy (review row E4);
- every view is written from the ECO's layout; pins, outline, keep-out,
  corridor and supply shapes are unchanged.

Release 1.1 is commit b9d478a (run r14), and release 1.0 commit a975b79 (run
r12). `make` still rebuilds release 1.1's database: synthesized netlist md5
7c24f710…, final DEF 4d07414f….

Open, with no sign-off item pending (there is no signoff/pending):

- Setup is 2 ps below r11's (+0.068 against +0.070 ns). The worst path,
  `u_dispatch.port_source_tag_q[1]` to `u_station.ready_q[83]`, moved with
  the placement for the corridor and the input hold buffers, and the
  layout's own extraction still gives it more than the ECO's margin (r13).
- The input hold margin of the layout stands in for a difference of
  reference registers. Sign-off picks the register at the mean clock arrival
  at one corner at a time, the layout with both corners loaded, and their
  early arrivals at FF differed by 4.5 ps in r13.
- The hand-off constraints name one reference register for both corners,
  chosen by the project's script, while sign-off chooses one for each corner.
  In r13 they gave sign-off's worst figures within 0.2 ps, but a port path
  can differ by a few ps from sign-off's figure. The ECO moved the mean clock
  arrival by 0.1 ps, and the script's pick with it (integration notes,
  Release 1.2).
- Figures that rest on the SRAMs' typical-only view (paths through the SRAMs,
  power, IR drop) are estimates. The SRAMs have no layout in the GDS, and the
  DRC deck ran on 36 of the die's 176 windows (r13).
- The sign-off command lists control mutant 98 as a survivor, within the
  bars (r13, r14, and under the same number on the patched RTL in r16).
  `make proof-mutant98` proves that it changes no output, from the all-zero
  start that the mutant check uses.
- On a loaded machine the sign-off command's mutant check leaves control
  mutant 110 undecided within its minute and lists it as a survivor, within
  the bars: in CI on release 1.1's copy, the derivative's and release 1.6's
  (runs r32 and r33) and in r33's sign-offs of releases 1.1 and 1.6, the
  `--release` run included (not in r35, on another machine), while it proved the same mutant equivalent on the copies of
  releases 1.2 and 1.3 and, run alone, on release 1.6's. `make
  proof-mutant110` proves on release 1.1's RTL that it changes no output. It
  was not run on the patched copies, whose station and issue units are the
  same files.
- `test=start` passes in four-state simulation from all-X only because the
  testbench then gives the power-up reset. The simulator holds the core
  reset sequencer unknown after a minimum-length pulse, while all two-state
  starts reach reset (`make reset-sweep`, run r10).
- The scan shift simulation runs in the simulator only. Its Verilator build
  did not finish in 10 minutes when the script was written, which no run
  record keeps.
- The harness of the view check takes the view's own clock path as the
  chip's clock latency, and compares the reset arcs as clocked inputs.
- The shift views are written with `scan_en` free, so they also time the
  functional ports in shift. The func views have `scan_in` and `scan_out`
  arcs with `scan_en` at 0, and none for `scan_en`.
- The netlist check of the hand-off takes the endpoints that sign-off
  times from the sign-off run's timing folder (`timing/MODE/CORNER/sta.tsv`),
  a list whose layout the sign-off command does not document; a line that
  the check cannot read fails it. The check finds what the hand-off session
  leaves out against sign-off, not what both leave untimed. In release
  1.4's shift session at FF those are 8,124 of 24,363 register data pins:
  the flip-flops' 7,837 scan enable pins and 284 SRAM pins, which the
  constraints hold constant, the two reset synchronizers' first stages,
  which have no hold check, and one register whose input is tied (r36).
- The shift constraints hold `scan_en` at its loads by name. A chip that
  holds it at the block's port in constraints of its own leaves the
  registers behind the clock gates untimed in OpenSTA (integration notes,
  Scan).
- Before r11 the sign-off command timed `func` with `scan_en` free, because
  the layout's setting reached it (r08). Only the layout stages see it now.
- Some RTL names are abbreviations (`add_hist1_q`, `add_pay1_q`,
  `add_opnd1_q`, `req_addr`, `rsp_rdata`, `lat_write`). They stay, because
  the slice script and the signed-off netlist use them.
- Which paths keep SLVT cells from placement (7.6%) to release 1.2's routed
  block (1.4%) was not traced (r13). The 1.0 GHz grade's SLVT cells are
  counted by the class of the worst path through each (r21).
- The ECO's netlist is proved equal to the patched synthesized netlist in
  the equivalence tool's mode `replace`, with registers free, as release
  1.1's netlist is proved against its RTL. In mode `strict` with registers
  paired the proof ends inconclusive on a control hazard at
  `u_axi_reset_seq.low_history_q`, for release 1.1's netlist as for the
  ECO's (r15).
- The review draws with `--seed 2`, `3` and `4` leave survivors on both
  configurations that no test can catch, and the sign-off command lists them
  as survivors, within its bars (r18). Mutants 106 and 11 are proved to
  change no output (`make proof-mutant106`, `proof-mutant11`). Mutant
  108 is proved only under the assumption that two broadcasts of one tag
  are at least 7 unheld cycles apart, which the rename contract gives by an
  argument that is not itself proved (`make proof-mutant108`). Mutant 109
  (a reset value in the multiply delay line) is proved by four lemmas that
  are combined by an induction written out in its README, not by the tool
  (`make proof-mutant109`). The proofs ran on the frozen RTL, not on the
  patched copy, whose change lies outside their logic. On the machine of
  runs r32 and r33 mutant 109's `readers` lemma ran into the former limit of 30
  minutes a task in r32 and was proved in 1,809 s in r33, with the limit at
  two hours; on the machine of r35 it took 544 s. Its search time varies from run to run, because the search gives
  each output a share of time by the clock.
- Mutant 5 of the `--seed 2` draw is caught only by a test that gives a tag
  to a new producer before its old result has reached its port, which the
  rename contract does not allow. Under the contract it changes no output,
  and that is not proved.
- The age matrix is tested for every entry older than each lower-numbered
  one, but the opposite order only for neighbours in the full-station runs.
- The saturation tests cannot see counting in the core sequencer's stop
  state beyond its first cycle, nor reach the limit in the quiet state, and
  check `ISSUED_ADD`, `ISSUED_MUL` and `CAPTURES` after a core reset against
  an upper bound only, because grants and captures are not seen at the ports
  (r18). The exact values of the saturation tests rest on the fixed gaps
  between back-to-back transfers, which the testbench measures first and
  fails on if they change (r15).
- The testbench never lowers `rst_n` in the core sequencer's quiet state,
  and no minimum time between two reset pulses is specified for either
  reset.
- The 1.0 GHz grade leaks 2.2 times as much as release 1.2 at SS and 100 C
  (0.47 against 0.21 mW, from the layout's own report, an estimate) and 3.1
  times at TT in sign-off's workload, because 7.8% of its cells are SLVT.
  No leakage limit is specified.
- The grade's survivor 98 is the same mutant as release 1.2's, on the
  grade's copy; `make proof-mutant98` proves it on the frozen RTL.
- The path class report gives each endpoint the class of its worst path, so
  the operand registers' data pins count as wakeup and select (their worst
  paths start at the issue pick). The result-to-operand paths are followed
  on their own for their SLVT count (r20, r21).
- Every layout of both grades ran at eight threads, and no other thread
  count was tried. The grade's layout repeated byte for byte in each of its
  runs (r21, r22).

The locked cell limit of 100,000 misstates the requirements' "about 50,000
cells": it is a ceiling at twice that size and would pass a design far from
it. Both grades pass it, so it cannot stand as a pending item, and the
targets tables set the measured counts (55,782 placed in r16, 55,564 in
r21) beside the requirements' figure. The grade's locked limits hold the
same 100,000, and no other of its limits was found to misstate the
requirements.

The derivative's locked limits hold the same 100,000 cells, and no other
of its limits was found to misstate the requirements. Release 1.5 adds no
locked limit: its configuration includes release 1.2's, with the same
100,000 cells, against 58,342 placed cells (r28). Release 1.6 adds none
either, and has the same 58,342 placed cells (r30, r33).

Open for the clock-gated derivative (release 1.4):

- Its power is 21.95 mW against the goal of 22.0 mW, a margin of 0.055 mW
  (run r34). What is left to take power from is the tree's trunk,
  built for 40 ps slews at the leaves, and the 1,932 registers without gates.
- Gating the counters was tried and put back, because per-counter clocks made
  the counter array a memory that sign-off's mutant check cannot model.
- The clock skew over every sink is 49.2 ps against release 1.2's 14.2 ps,
  because gated branches are balanced against free-running ones coarsely,
  and a gate that drives its registers without a buffer clocks them early.
  The port registers, which the budgets count from, stay within 25.3 ps
  of their mean arrival. The views' clock tree path spans the whole spread,
  so the layout repairs output hold 25 ps past the budget (layout stages
  only), and the hand-off harness's worst output hold at FF is +20.3 ps
  and its worst hold +6.9 ps, at an input (r34).
- The three SRAMs of a stack stand 4.32 um apart, where the plan had them
  abut, so that routes cross the stacks on M2 and M4 as well as M6 (run r24).
- Mutant 2 of the `--seed 3` draw on the derivative (`add_hist_result_q[2]`
  stuck at 1, which loads age 3 in every cycle as release 1.2 does) differs
  only when a pipe fails to present a result at its latency, so no port test
  within the locked testbench can show it, and it is not proved. Sign-off's
  mutant runs leave the RTL's assertions out, so a widened gate enable is
  caught by the testbench's own runs (fault `age_matrix_gate_widened`) and
  not by the mutant check, which proves such mutants equal in function.
- Survivor 98 is the same mutant as release 1.2's, on the derivative's copy.
- Leakage at SS and 100 C is 0.344 mW against release 1.2's 0.208 mW
  (layout's own report, an estimate), because 4.0% of the cells are SLVT and
  the hold repair added cells. No leakage limit is specified.
- The placed power figure builds a trial tree in memory without the
  derivative's gate buffering, and differs from sign-off's by 0.05 mW
  (r26's placement, which r34 kept, against r34's sign-off). The activity of buffers below gates is taken from the gate's output.
- The derivative's layout ran at eight threads only.

Open for the spare cells (release 1.5):

- No change has used a spare yet. The hold delay that a stitched spare flop
  needs (review row S6) and the leaf load of a spare flop's clock are for the
  first change to meet, on release 1.5's layout with `[frozen]` keeping the
  base layers.
- The sign-off command's `clock_tree` item counts each added flip-flop as a
  new sink, whatever drives its clock pin, so the 320 tied spare flops are
  listed under `except` (review row R47, run r28). That the spares are off
  the tree rests on the project's spare check (r28, r29).
- The spare check finds a spare on a chain through its ties and open outputs
  and through the chain list, not by tracing the chains in the layout; the
  floorplan and scan check traces them.
- CI places the spares on release 1.1's placed database, not on release 1.2's
  routed one, which only `make signoff` builds (review row S4, r29).
- Sign-off counts 790 nets routed again. The project's own comparison of the
  DEFs finds 631 released nets whose wires changed beside the 160 new tie
  nets, 791 in all; the net that sign-off leaves out of that sum was not
  traced (r28, repeated in r29).
- Leakage at SS and 100 C is 0.211 mW against release 1.2's 0.208 mW (layout's
  own report, an estimate, r28).
- The spare stage ran at eight threads only (r28, r29).

Open for the change in the metal and via layers (release 1.6):

- Sign-off's `[frozen]` item `layers` cannot keep M1, because it counts each
  new `VIA12` on an M1 pin as a change of M1 (33 in the first run), and a pin
  on M1 cannot be reached without one. The table keeps `base_layers`, and
  the project's comparison of the GDS by layer shows M1 and every layer
  below it unchanged (review row R48, run r30).
- The flag's flop is excepted from `clock_tree`, which printed it as the one
  change. That its leaf's buffer and other sinks are as in release 1.5 rests
  on the project's spare check (review row C3, run r30).
- The cover of the read data bit's new case was found by running through the
  14 leaves of the read decode with the counters left at random, so its
  soundness rests on the proofs of the whole netlist that follow (the
  project's and sign-off's `equiv`), not on the search.
- The change took five clusters, not the two or three of the plan, because it
  needed five NAND2 and a cluster has two.
- Mutant draws with seeds 2 to 7, run for review beside the default draw that
  sign-off judges (no survivor), left survivors in release 1.1 and 1.2 logic
  away from the flag: seed 2 #106 and seed 5 #24 (`fprs_station.sv` line 164,
  `timer_q`), seed 3 #11 and seed 6 #91 (`fprs_latency.sv` line 47, the
  reset of `pending_q`, which reads as unobservable at the ports), seed 3
  #108 and seed 6 #9 (`fprs_station.sv` line 144), seed 4 #109
  (`fprs_wakeup.sv` line 91), seed 7 #6 (`fprs_select.sv` line 30) and seed 7
  #18 (`fprs_station.sv` line 128). A seed-7 survivor in the core reset
  sequencer (#15) got a test, a second minimum-length core reset in each
  state of the sequencer.
- No test separates a counter that reaches the limit in the core reset
  sequencer's stop state; the model sets the flag there, as the RTL does.
- CI runs the function steps of release 1.6, not its derivation or stage,
  which need release 1.5's routed layout (review row C1).
- On the present machine `make signoff` took 112 minutes from a clean
  clone in r35 and 144 minutes in r36, most of it in the six sign-off runs.
- The derivation and the stage ran at eight threads only (r30).

There is one level, so there is no flat timing across a hierarchy to run.

## Using the repository

The project needs:

- the machine's `signoff` command, which is its sign-off,
- the synthesis, layout, simulation and equivalence tools listed in
  [the tool notes](tools/README.rst),
- OpenROAD, OpenSTA, KLayout with its Python module, Verilator and
  SymbiYosys,
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/fprs.toml --only
lock,design,bench,coverage,mutants`, the same for `signoff/fprs_eco.toml` on
the patched copy that `make eco-src` builds, synthesis, the flow through global
placement, the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan check with its failing
case, the same for the 1.0 GHz grade (`signoff/fprs_1ghz.toml` with
`--only lock,design` on the grade's copy from `make grade-src`, `make
grade-synth`, `grade-place`, `grade-equiv`, `grade-early`,
`grade-floorplan-check` and `grade-floorplan-check-bad`), the same seven
steps for the clock-gated derivative
(`signoff/fprs_lp.toml` on its copy from `make lp-src`, `make lp-synth`,
`lp-place`, `lp-equiv`, `lp-early`, `lp-floorplan-check` and
`lp-floorplan-check-bad`), the spare stage on release 1.1's placed database
with the spare check, the scan check with the spare list and their damaged
copies (`make spare-placed-check` and `spare-placed-check-bad`), the reset
sweep, the rename contract's failing case, and the function step of release
1.6 (`signoff/fprs_metal_eco.toml` on the copy from `make metal-src`).

The patched copies and the SRAM view are made first. The three layout chains
(release 1.1 with the spare steps, the grade and the derivative) then run
side by side on a quarter of the cores, at most four, and the four function
steps run one after another on the other cores. `signoff` is given each
worker's share with `-j`, because it otherwise starts a job on every core.
The grade's copy, testbench and model are release 1.2's byte for byte, and
its design file differs only in the clock, so its bench, coverage and
mutants would repeat release 1.2's function step, and only its design file
is checked. The log prints each step whole, in a fixed order, with its time.
On a clean clone of commit f78f770 with an empty HOME and nothing else
running, the 32 steps passed in 10 minutes 25 s, the longest step being the
derivative's early sign-off at 247 s (run r35). Beside a release run, on the
machine before this one, the same steps took 20 minutes 8 s (run r33).

`make signoff` rebuilds release 1.1 from a clean checkout to GDS, runs the
project checks (floorplan and scan targets, slice displacement, SLVT
share, scan shift through every chain, the four-state check after reset,
the reset sweep, the rename contract case), then `signoff run
signoff/fprs.toml`. The proofs of mutants 98, 11, 106, 108, 109 and 110 run
side by side in the background from the first sign-off run on, and their
log and verdict come last. It then makes the
ECO in `build/eco` (`make eco-layout`: the patched copy, its synthesis, the
changed registers, the derived cells and the ECO stage on release 1.1's
final DEF), runs the same checks on it with the ECO's proof (`make
eco-checks`), then `signoff run signoff/fprs_eco.toml` and the ECO's
hand-off with its bad cases against that run's figures. Last it lays out
the 1.0 GHz grade in `build/fprs_1ghz` (`make grade-layout`), runs the
project checks on it with the comparison of its abstract against release
1.2's (`make grade-checks`), then `signoff run signoff/fprs_1ghz.toml` and
the grade's hand-off with its bad cases. Last it lays out the clock-gated
derivative in `build/fprs_lp` (`make lp-layout`), runs the project checks on
it with the scan shift through a gate whose test enable is tied off and the
register diff against release 1.2 (`make lp-checks`), then `signoff run
signoff/fprs_lp.toml` and the derivative's hand-off with its bad cases.
Release 1.5's spare layout is made in `build/fprs_spare` from the ECO's final
DEF (`make spare-layout`), and right after the ECO's hand-off come its
project checks (`make spare-checks`: the spare check and its damaged copies,
the equivalence with the patched synthesized netlist and release 1.2's
checks), `signoff run signoff/fprs_spare.toml` and its hand-off with the
abstract comparison and their bad cases. Release 1.6 is made in
`build/fprs_metal_eco` from the spare layout's final DEF (`make
metal-layout`: the patched copy from `make metal-src`, its synthesis, the
register diff against release 1.2, the derivation, the mapping onto the spare
kinds, the assignment to spares and the stage), and after release 1.5's
hand-off come its checks (`make metal-checks`: its proof, the spare check
against release 1.5 and its damaged copies, the GDS comparison by layer and
its failing cases, and release 1.2's checks with the new chain list), then
`signoff run signoff/fprs_metal_eco.toml` and its hand-off with the abstract
comparison and the bad cases. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv for all six. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco` (the flow's last repair stage, not the
functional ECO), `final`, `views`, `equiv`, `early`, `scan-shift`, `xcheck`,
`reset-sweep`, `contract-bad`, `proof-mutant98`, `proof-mutant11`,
`proof-mutant106`, `proof-mutant108`, `proof-mutant109`, `proof-mutant110`,
`eco-src`,
`eco-layout`, `eco-equiv`, `eco-checks`, `eco-image`, `eco-diff-repeat`,
`handoff`, `eco-handoff`, `eco-handoff-check-bad`, and for the grade
`grade-src`, `grade-synth`, `grade-place`, `grade-final`, `grade-layout`,
`grade-equiv`, `grade-early`, `grade-checks`, `grade-abstract-check`,
`grade-handoff`, `grade-handoff-check-bad`, `grade-start-classes` and
`grade-classes` (failing endpoints by path class, run r20 and r21),
`grade-leakage` and `runs/layout_1ghz.png`, and for the derivative
`lp-src`, `lp-synth`, `lp-place`, `lp-final`, `lp-layout`, `lp-equiv`,
`lp-equiv-synth`, `lp-early`, `lp-checks`, `lp-release-diff`,
`lp-scan-shift`, `lp-scan-shift-gate-bad`, `lp-handoff`,
`lp-handoff-check-bad`, `lp-leakage`, `lp-output-hold` (the worst output hold against the budget), `lp-power` (the placed power figure),
`power-table` (release 1.2's power by bank) and `runs/layout_lp.png`, and
for release 1.5 `spare-layout`, `spare-check`, `spare-check-bad`,
`spare-equiv`, `spare-checks`, `spare-handoff`, `spare-handoff-check-bad`,
`spare-abstract`, `spare-abstract-bad`, `spare-leakage`, `spare-image`,
`spare-placed-check`, `spare-placed-check-bad` and `runs/layout_spare.png`,
and for release 1.6 `metal-src`, `metal-synth`, `metal-derive`,
`metal-layout`, `metal-equiv`, `metal-spare-check`, `metal-spare-check-bad`,
`metal-gds-compare`, `metal-gds-compare-bad`, `metal-checks`,
`metal-handoff`, `metal-handoff-check-bad`, `metal-abstract`,
`metal-leakage`, `metal-image` and `runs/layout_metal.png`. Every stage follows the content
of its inputs, the GDS merge, the views and the pictures included, so a new
checkout of a build folder redoes none of them (r19, r22).

Keep `build/` outside the checkout (a link to a folder under `/var/cache`)
so that each run starts from committed files.
