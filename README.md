# FPRS

FPRS is the x87 floating-point scheduler and bypass block of a server core.
It holds renamed x87 micro-ops in a 64-entry reservation station until their
sources are ready, issues up to one micro-op per cycle to each of the add and
multiply pipes by oldest-ready select, and delivers each micro-op's two
82-bit operands at the pipe's operand port, from a payload of six SRAMs or
forwarded from recent results. It does not compute or round a value. It is a
hard macro in ASAP7 for 900 MHz at SS (0.63 V, 100 C), placed once in each
of the chip's 64 cores.

![FPRS layout: the two payload stacks west of the monitor keep-out, the bypass slice columns along the east edge (run r11)](runs/layout.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.070 ns | r11 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.025 ns | r11 |
| AXI4-Lite clock | 2.222 ns, divided from the core clock | met, in the same runs | r11 |
| scan shift | 200 MHz, 16 chains | setup +1.052 ns, hold +0.025 ns; 16 chains of 489 or 490, shifted clean | r11 |
| cells | about 50,000 | 45,351 after synthesis, 54,725 placed with buffers and the tree | r11 |
| station entries | 32 to 64, planned 48 | 64 | r01 |
| sustained throughput | 1.0 micro-op per cycle between capture writes | 1.000 | r11, bench `test=workload` |
| drain throughput | 2.0 issued per cycle with a backlog | 2.000 | r11, bench `test=drain` |
| SLVT share | at most 28% of cells | 2.0% (1,069 of 54,725) | r11 |
| outline | 1.5 tall to 1 wide, 50% at the start | 101.736 x 152.550 um (15,520 um2, frozen), 50.1% | r11 |
| keep-out | 14 x 14 um at 65% and 55%, no cells, no M1 to M5 | clean in the layout, open in the LEF | r11 |
| slice registers | within 2 um of their sites, in bit order, result to operand meets setup | 1,312 of 1,312 at 0.000 um, +0.698 ns | r11 |
| port registers | within 5% or 30 ps of their mean arrival | within 5.5 ps | r11 |
| routing layers | signals on M1 to M7 | M2 to M7, grid ends on M7 | r11 |
| IR drop | 2% per rail, 1.5 mW per SRAM | 0.64% on VDD, 0.66% on VSS (estimate) | r11 |
| power | (no limit) | 26.8 mW in the workload (estimate) | r11 |
| DRC, LVS | no class of error beyond a stock block's | pass | r11 |

The specification, interface, integration notes and design review are in
[doc/](doc/), and each run that decided something is recorded in
[runs/](runs/README.rst).

## Status

The block is **signed off**. `make signoff` on commit 50044d5, from an empty
build folder, gave `SIGNOFF PASS fprs: 30 passed; not applicable: frozen,
antenna, levels, record`, and all of the project checks passed (run r11). The
record check does not apply in the run that writes the record. The release
run on commit a975b79 (r12) passed the same checks, the record included. Figures that
rest on the SRAMs' typical-only view are estimates.

**RTL freeze.** The RTL was frozen at commit 7b97cd5 with the die outline of
101.736 x 152.550 um, which the locked limits now hold. Later RTL changes
have their reason recorded in runs/: the SRAM enables in shift, the
insertion-valid clear of the input registers and the reset sequencer's
counters (runs r10 and r11).

## Hand-off

`make handoff` builds every view into `build/fprs/handoff`, writes
`MANIFEST` with their md5 sums and the commit, and runs the view check, which
fails on any miss. `make handoff-check-bad` runs the check on damaged copies
and fails unless every damage is named.

| view | file | check |
| --- | --- | --- |
| layout | `fprs.gds` | sign-off DRC and LVS |
| abstract | `fprs.lef` | die size, pin sides, layers and order, nothing on M8 or M9, keep-out open on M1 to M5 |
| timing, SS and FF | `fprs_slow.lib`, `fprs_fast.lib` | each port within 2% or 5 ps of the routed block's timing; a harness meets the port budgets |
| netlist and parasitics | `fprs.v`, `fprs.spef` | with the constraints, sign-off's worst setup and hold within 2% |
| constraints | `fprs_func.sdc`, `fprs_shift.sdc` | as above |
| slice placement | `slice_place.tcl`, `fprs_slice.rpt` | every slice register within 2 um of its site, in bit order |
| scan chains | `fprs_scan_chains.txt` | scan shift simulation of the final netlist |

The [integration notes](doc/integration.rst) give the pin order, clocks,
resets, the rename contract, the hold protocol, the power grid, the keep-out,
scan and how each view was made.

## Release

Release 1.0 is commit a975b79 (run r12). On that commit, from a clean
checkout and an empty build folder, `make signoff` gave `SIGNOFF PASS fprs:
31 passed; not applicable: frozen, antenna, levels` with every project check
and the hand-off check passing, and `signoff run signoff/fprs.toml
--release` gave the same verdict. The build repeated r11's netlist and DEF
byte for byte. CI passed 9 of 9 steps on a clean clone of it in about 5
minutes.

Closed in this release: the six findings of the review of r08 (review rows
R21 to R26, run r11), the repeatable synthesis and layout (r09, r12) and the
four-state start (r10).

Open, with no sign-off item pending (there is no signoff/pending):

- Figures that rest on the SRAMs' typical-only view (paths through the SRAMs,
  power, IR drop) are estimates. The SRAMs have no layout in the GDS, and the
  DRC deck ran on 36 of the die's 176 windows (r11).
- The sign-off command lists control mutant 98 as a survivor, within the
  bars. `make proof-mutant98` proves that it changes no output, from the
  all-zero start that the mutant check uses.
- `test=start` passes in four-state simulation from all-X only because the
  testbench then gives the power-up reset. The simulator holds the core
  reset sequencer unknown after a minimum-length pulse, while all two-state
  starts reach reset (`make reset-sweep`, run r10).
- The scan shift simulation runs in the simulator only. Its Verilator build
  did not finish in 10 minutes.
- The view check compares the LEF's pin sides, layers and order, not exact
  positions, and only copies and sums the GDS. The constraints in the
  hand-off call `at_mean_arrival`, a procedure of the sign-off command, for
  port budgets that follow the clock tree.
- The Liberty views are of `func` only, where `scan_en` is held at 0, so
  they have no scan arcs, and there is no view of `shift`.
- The harness of the view check takes the view's own clock path as the
  chip's clock latency, and compares the reset arcs as clocked inputs.
- Before r11 the sign-off command timed `func` with `scan_en` free, because
  the layout's setting reached it (r08). Only the layout stages see it now.
- Some RTL names are abbreviations (`add_hist1_q`, `add_pay1_q`,
  `add_opnd1_q`, `req_addr`, `rsp_rdata`, `lat_write`). They stay, because
  the slice script and the signed-off netlist use them.
- `make handoff` alone, after a change of the constraints, reruns a timing
  sign-off into `build/signoff/fprs`, which empties a whole run's report
  there.
- Which paths keep SLVT cells from placement (7.5%) to the routed block
  (2.0%) was not traced.
- The locked cell limit (100,000) misstates the requirements' "about 50,000
  cells". It passes, so it cannot stand as a pending row.

There is one level, so there is no flat timing across a hierarchy to run.

## Using the repository

The project needs:

- the machine's `signoff` command, which is its sign-off,
- the synthesis, layout, simulation and equivalence tools listed in
  [the tool notes](tools/README.rst),
- OpenROAD, OpenSTA, KLayout, Verilator and SymbiYosys,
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
run signoff/fprs.toml`, then `make handoff` and its bad case.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. Other targets: `make
synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views`,
`handoff`, `equiv`, `early`, `scan-shift`, `xcheck`, `reset-sweep`,
`contract-bad`, `proof-mutant98`.

Keep `build/` outside the checkout (a link to a folder under `/var/cache`)
so that each run starts from committed files.
