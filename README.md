# FPRS

FPRS is the x87 floating-point scheduler and bypass block of a server core.
It holds renamed x87 micro-ops in a 64-entry reservation station until their
sources are ready, issues up to one micro-op per cycle to each of the add and
multiply pipes by oldest-ready select, and delivers each micro-op's two
82-bit operands at the pipe's operand port, from a payload of six SRAMs or
forwarded from recent results. It never computes or rounds a value. It is a
hard macro in ASAP7 for 900 MHz at SS (0.63 V, 100 C), placed once in each
of the chip's 64 cores.

![FPRS layout: the two payload stacks west of the monitor keep-out, the bypass slice columns along the east edge (run r08)](runs/layout.png)

The specification, interface, integration notes and design review are in
[doc/](doc/), and every run that decided something is recorded in
[runs/](runs/README.rst).

## Status

The block is **signed off**: `make signoff` on commit ba53b7d, from an empty
build folder, gave `SIGNOFF PASS fprs: 31 passed; not applicable: frozen,
antenna, levels`, and every one of the project's own checks passed (run
r08; the first pass, with a 13 ps hold margin, was r07). The SRAM-related
figures are estimates, as noted below.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, routed | 1.111 ns, every mode and corner | WNS +0.059 ns | r08 |
| hold at FF and SS, routed | met with 8 ps uncertainty | WNS +0.020 ns | r08 |
| AXI4-Lite clock | 2.222 ns, divided from the core clock | met, in the same runs | r08 |
| cells | about 50,000 | 45,245 after synthesis, 53,086 routed with buffers and the tree | r08 |
| station entries | 32 to 64, planned 48 | 64 | r01 |
| sustained throughput | 1.0 micro-op per cycle between capture writes | 1.000 | r08, bench `test=workload` |
| drain throughput | 2.0 issued per cycle with a backlog | 2.000 | r08, bench `test=drain` |
| SLVT share | at most 28% of cells | 1.5% (792 of 53,086) | r08 |
| outline | 1.5 tall to 1 wide, 50% at the start | 101.736 x 152.550 um, 50.0% | r08 |
| keep-out | 14 x 14 um at 65% and 55%, no cells, no M1 to M5 | clean | r08 |
| slice registers | within 2 um of their sites, in bit order, result to operand meets setup | 1,312 of 1,312 at 0.000 um, +0.669 ns | r08 |
| scan | 16 chains of equal length | 16 chains of 489 or 490, shifted clean | r08 |
| port registers | within 5% or 30 ps of their mean arrival | within 10.5 ps | r08 |
| routing layers | signals on M1 to M7 | M2 to M7, grid ends on M7 | r08 |
| IR drop | 2% per rail, 1.5 mW per SRAM, sources at the chip's M8 crossings | 0.60% on VDD, 0.68% on VSS (estimate) | r08 |
| power | (no limit) | 26.7 mW in the workload, an estimate (typical-only SRAM view) | r08 |
| DRC, LVS | no class of error beyond a stock block's | pass | r08 |

Open, with no sign-off item pending (there is no signoff/pending):

- Figures that rest on the SRAM's typical-only view (paths through the SRAMs,
  power, IR drop) are estimates; the SRAMs have no layout in the GDS, and the
  DRC deck ran on 36 of the die's 176 windows (r08).
- The valid bits of the result, load and load-announcement input registers
  carry the insertion-valid compare, so some logic stands in front of those
  port registers (+0.064 ns at SS from `ld_tag`, r08). The specification says
  so; that part of the clear is unreachable under the rename contract.
- One mutant of the control draw survives within the bars; it changes only the
  recorded producer of a source that is still waiting (r08).
- The four-state check runs with the RTL's assertions off, and the scan shift
  simulation runs in the simulator only and ignores the SRAM model's
  read-write check in shift mode.
- The locked cell limit (100,000) is looser than the specification's planned
  size of about 50,000 cells.

There is one level, so there is no flat timing across a hierarchy to run.
Figures that rest on the SRAM's typical-only Liberty (paths through the SRAMs,
power and IR drop) are estimates.

**RTL freeze.** The RTL is frozen at commit 7b97cd5, with the die outline of
101.736 x 152.550 um (15,520 um2) of run r05. Later RTL changes need a reason
from a report, a review or a failing test, recorded in runs/.

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, layout, simulation and equivalence tools listed in
[the tool notes](tools/README.rst); OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/fprs.toml --only
lock,design,bench,coverage,mutants`, synthesis, the flow through global
placement, the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check with its failing
case.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views, runs the project's own checks (floorplan and scan targets,
slice displacement, SLVT share, scan shift through every chain, four-state
check after reset) and then `signoff run signoff/fprs.toml`. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
`views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in
`build/fprs/views`), `equiv`, `early`, `scan-shift`, `xcheck`.

Keep `build/` outside the checkout (a link to a folder under `/var/cache`)
so that every run starts from committed files.
