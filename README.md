# FPRS

FPRS is the x87 floating-point scheduler and bypass block of a server core.
It holds renamed x87 micro-ops in a 64-entry reservation station until their
sources are ready, issues up to one micro-op per cycle to each of the add and
multiply pipes by oldest-ready select, and delivers each micro-op's two
82-bit operands at the pipe's operand port, from a payload of six SRAMs or
forwarded from recent results. It never computes or rounds a value. It is a
hard macro in ASAP7 for 900 MHz at SS (0.63 V, 100 C), placed once in each
of the chip's 64 cores.

The specification, interface, integration notes and design review are in
[doc/](doc/), and every run that decided something is recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the model and the bench are
complete at full size and the bench passes; the layout has been taken
through global placement. The routed layout and the full sign-off run are
the next work.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, placed | 1.111 ns, WNS no worse than −0.056 ns | WNS +0.017 ns, TNS 0 | r04 |
| cells | about 50,000 | 45,126 after synthesis, 49,816 placed | r04 |
| station entries | 32 to 64, planned 48 | 64 | r01 |
| sustained throughput | 1.0 micro-op per cycle between capture writes | 1.000 | bench, `test=workload` |
| drain throughput | 2.0 issued per cycle with a backlog | 2.000 | bench, `test=drain` |
| SLVT share | at most 28% of cells | 8.5% placed | r04 |
| outline | 1.5 tall to 1 wide, 50% at the start | 103.842 x 155.790 um die, 50.0% | r04 |
| slice registers | within 2 um of their sites, in bit order | 1,312 of 1,312, worst 0.000 um (placed) | r04 |
| scan | 16 chains | 16 chains of 490 or 491 flip-flops | r04 |
| setup and hold in every mode and corner, routed | met | not run | |
| IR drop | 2% per rail | not run | |
| DRC and LVS | clean | not run | |

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks (`signoff run signoff/fprs.toml --only
lock,design,bench,coverage,mutants`), synthesis, the flow through global placement,
the equivalence of the placed netlist with the RTL, `signoff run --early` on
the placed DEF, and the floorplan and scan check, with its failing case.

Other targets: `make synth`, `make floorplan`, `make place`, `make equiv`,
`make early`, `make floorplan-check`, `make signoff`.

Keep `build/` outside the checkout (a link to a folder under `/var/cache`)
so that every run starts from committed files.
