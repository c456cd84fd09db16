# FPRS

FPRS is the x87 floating-point scheduler and bypass block of a server core.
It holds renamed x87 micro-ops in a 64-entry reservation station until their
sources are ready, issues up to one micro-op per cycle to each of the add and
multiply pipes by oldest-ready select, and delivers each micro-op's two
82-bit operands at the pipe's operand port, from a payload of six SRAMs or
forwarded from recent results. It does not compute or round a value. It is a
hard macro in ASAP7 for 900 MHz at SS (0.63 V, 100 C), placed once in each
of the chip's 64 cores.

![FPRS layout: the two payload stacks west of the monitor keep-out, the bypass slice columns along the east edge, and the monitor corridor from the east edge into the keep-out (run r13)](runs/layout.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.068 ns | r13 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.026 ns | r13 |
| AXI4-Lite clock | 2.222 ns, divided from the core clock | met, in the same runs | r13 |
| scan shift | 200 MHz, 16 chains | setup +1.046 ns, hold +0.026 ns; 16 chains of 489 or 490, shifted clean | r13 |
| cells | about 50,000 | 45,351 after synthesis, 55,688 placed with buffers and the tree | r13 |
| station entries | 32 to 64, planned 48 | 64 | r01 |
| sustained throughput | 1.0 micro-op per cycle between capture writes | 1.000 | r13, bench `test=workload` |
| drain throughput | 2.0 issued per cycle with a backlog | 2.000 | r13, bench `test=drain` |
| SLVT share | at most 28% of cells | 1.4% (804 of 55,688) | r13 |
| outline | 1.5 tall to 1 wide, 50% at the start | 101.736 x 152.550 um (15,520 um2, frozen), 50.1% | r13 |
| keep-out | 14 x 14 um at 65% and 55%, no cells, no M1 to M5 | clean in the layout, open in the LEF | r13 |
| monitor access | signal corridor from an edge, supply from the straps | 18 M6 tracks from the east edge, clear in the DEF and open in the LEF; 6 M6 strap segments as supply pins | r13 |
| slice registers | within 2 um of their sites, in bit order, result to operand meets setup | 1,312 of 1,312 at 0.000 um, +0.689 ns | r13 |
| port registers | within 5% or 30 ps of their mean arrival | within 7.4 ps | r13 |
| routing layers | signals on M1 to M7 | M2 to M7, grid ends on M7 | r13 |
| IR drop | 2% per rail, 1.5 mW per SRAM | 0.60% on VDD, 0.54% on VSS (estimate) | r13 |
| power | (no limit) | 26.9 mW in the workload (estimate) | r13 |
| DRC, LVS | no class of error beyond a stock block's | pass | r13 |

The specification, interface, integration notes and design review are in
[doc/](doc/), and each run that decided something is recorded in
[runs/](runs/README.rst).

## Status

The block is **signed off**. `make signoff SIGNOFF_FLAGS=--record` on commit
56802d4, from a clean clone and an empty build folder, gave `SIGNOFF PASS
fprs: 30 passed; not applicable: frozen, antenna, levels, record`, and all of
the project checks and the hand-off check passed (run r13). The record check
does not apply in the run that writes the record. The release run on commit
b9d478a (r14) passed the same checks, the record included. Figures that rest on the
SRAMs' typical-only view are estimates.

**RTL freeze.** The RTL was frozen at commit 7b97cd5 with the die outline of
101.736 x 152.550 um, which the locked limits now hold. Later RTL changes
have their reason recorded in runs/: the SRAM enables in shift, the
insertion-valid clear of the input registers and the reset sequencer's
counters (runs r10 and r11). Release 1.1 changed the layout, not the RTL, and
its synthesized netlist is that of release 1.0 byte for byte.

## Hand-off

`make handoff` builds every view into `build/fprs/handoff`, writes
`MANIFEST` with their md5 sums and the commit, and runs the view check, which
fails on any miss. It takes sign-off's figures from a timing run of its own
in `build/signoff/handoff`. `make handoff-check-bad` runs the checks on
damaged copies and fails unless every damage is named.

| view | file | check |
| --- | --- | --- |
| layout | `fprs.gds` | sign-off DRC and LVS; top cell `fprs`, its box the die, every pin label on its layer and rectangle |
| abstract | `fprs.lef` | die size, every pin's layer and rectangle as in the final DEF, pin order, nothing on M8 or M9, keep-out open on M1 to M5, monitor corridor open on M6 and clear in the routed DEF, strap segments over the keep-out as unobstructed supply pins |
| timing of func, SS and FF | `fprs_func_slow.lib`, `fprs_func_fast.lib` | each port within 2% or 5 ps of the routed block's timing; a harness meets the port budgets |
| timing of shift, SS and FF | `fprs_shift_slow.lib`, `fprs_shift_fast.lib` | as for func, with `scan_en` free and the shift budgets |
| constraints | `fprs_func.sdc`, `fprs_shift.sdc` | plain SDC; with the netlist, parasitics, SRAM view and the kit's Liberty alone, every port has a budget and sign-off's worst setup and hold come out within 2% |
| netlist and parasitics | `fprs.v`, `fprs.spef` | as above |
| SRAM view and library list | `fakeregfile_64x64.lib`, `fprs_libraries.txt` | read by the check above |
| slice placement | `slice_place.tcl`, `fprs_slice.rpt` | every slice register within 2 um of its site, in bit order |
| scan chains | `fprs_scan_chains.txt` | scan shift simulation of the final netlist |

The [integration notes](doc/integration.rst) give the pin order, clocks,
resets, the rename contract, the hold protocol, the power grid, the keep-out
with the monitor corridor and supply shapes, scan and how each view was made.

## Release

Release 1.1 is commit b9d478a (run r14). On that commit, from a clean
checkout and an empty build folder, `make signoff` gave `SIGNOFF PASS fprs:
31 passed; not applicable: frozen, antenna, levels` with every project check
and the hand-off check passing, and `signoff run signoff/fprs.toml
--release` gave the same verdict. The build repeated r13's netlist and DEF
byte for byte, and the synthesized netlist is that of release 1.0. CI passed
9 of 9 steps on a clean clone of it in 5 minutes.

Release 1.0 was commit a975b79 (run r12). Changed in release 1.1:

- the monitor is reached through a corridor of 16 M6 tracks from the east
  edge and takes its supply from the M6 straps over the keep-out, which the
  LEF gives as supply pins (review row R27);
- the hand-off constraints are plain SDC, generated on the routed layout, and
  checked from the hand-off folder alone (R28);
- Liberty views of shift at SS and FF (R29);
- the LEF check compares every pin's shape, and a GDS check holds the top
  cell, box and labels (R30);
- `make handoff` times into a folder of its own (R31);
- the layout repairs input hold 5 ps past the budgets and runs a second ECO
  round when the first ends short of its margins (run r13).

After the release, commit c0a2999 made the GDS check judge the supply pins'
labels too. On the r13 layout all 1,023 pins pass, and the damaged copy
still fails.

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
  can differ by a few ps from sign-off's figure.
- Figures that rest on the SRAMs' typical-only view (paths through the SRAMs,
  power, IR drop) are estimates. The SRAMs have no layout in the GDS, and the
  DRC deck ran on 36 of the die's 176 windows (r13).
- The sign-off command lists control mutant 98 as a survivor, within the
  bars (r13, r14). `make proof-mutant98` proves that it changes no output, from the
  all-zero start that the mutant check uses.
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
- Before r11 the sign-off command timed `func` with `scan_en` free, because
  the layout's setting reached it (r08). Only the layout stages see it now.
- Some RTL names are abbreviations (`add_hist1_q`, `add_pay1_q`,
  `add_opnd1_q`, `req_addr`, `rsp_rdata`, `lat_write`). They stay, because
  the slice script and the signed-off netlist use them.
- Which paths keep SLVT cells from placement (7.6%) to the routed block
  (1.4%) was not traced (r13).

The locked cell limit of 100,000 is a ceiling at twice the size estimate, and
the targets table sets the measured count beside the requirements' "about
50,000 cells".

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
lock,design,bench,coverage,mutants`, synthesis, the flow through global
placement, the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan check with its failing
case, the reset sweep and the rename contract's failing case.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
project checks (floorplan and scan targets, slice displacement, SLVT
share, scan shift through every chain, the four-state check after reset,
the reset sweep, the rename contract case, the mutant proof), then `signoff
run signoff/fprs.toml`, then `make handoff` and its bad cases against that
run's figures.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. Other targets: `make
synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views`,
`handoff`, `equiv`, `early`, `scan-shift`, `xcheck`, `reset-sweep`,
`contract-bad`, `proof-mutant98`.

Keep `build/` outside the checkout (a link to a folder under `/var/cache`)
so that each run starts from committed files.
