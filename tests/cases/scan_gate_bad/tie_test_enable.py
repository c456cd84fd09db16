#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\?\S+) +\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")


def read_chains(path):
    chain_of = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            current = int(fields[1])
        elif current is not None:
            chain_of[fields[0]] = current
    return chain_of


def main():
    parser = argparse.ArgumentParser(description="a netlist with the test enable of one clock gate tied to 0")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True, help="folder for the netlist and the list of chains that must fail")
    parser.add_argument("--gate", help="the gate's instance name; by default the first gate of the netlist but the AXI clock's")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist).read_text()
    instances = []
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.lstrip("\\"), pins, match.span(3)))

    gates = [instance for instance in instances if instance[0].startswith("ICG")
             and (instance[1] == args.gate if args.gate else not instance[1].startswith("u_axi_clk_gate."))]
    if not gates:
        sys.exit(f"plant: no clock gate {args.gate or ''} in {args.netlist}")
    cell, gate, pins, (start, end) = gates[0]

    # the flops behind the gate, through the buffers of its tree
    nets = {pins["GCLK"]}
    flops = set()
    grown = True
    while grown:
        grown = False
        for cell, name, pins_of, span in instances:
            if pins_of.get("CLK") in nets and cell.startswith(("SDF", "DFF")):
                flops.add(name)
            elif CLOCK_BUFFER.match(cell) and pins_of.get("A") in nets and pins_of.get("Y") not in nets:
                nets.add(pins_of["Y"])
                grown = True
    chain_of = read_chains(args.chains)
    chains = sorted({chain_of[flop] for flop in flops if flop in chain_of})
    if not chains:
        sys.exit(f"plant: no flop of a chain is behind {gate}")

    body = netlist[start:end]
    tied = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "netlist.v").write_text(netlist[:start] + tied + netlist[end:])
    (output / "failing_chains").write_text("".join(f"{chain}\n" for chain in chains))
    print(f"plant: test enable of {gate} tied to 0; its {len(flops)} flops lie in chains {' '.join(map(str, chains))}")


if __name__ == "__main__":
    main()
