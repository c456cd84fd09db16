#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_chains(path):
    chains = {}
    order = []
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6:
            current = int(fields[1])
            chains[current] = {"header": fields, "flops": []}
            order.append(current)
        elif current is not None:
            chains[current]["flops"].append(line.strip())
    return order, chains


def write_chains(path, order, chains):
    lines = ["# chain scan_in scan_out flops inversions, then the flops from scan_in to scan_out"]
    for index in order:
        lines.append(" ".join(chains[index]["header"]))
        lines += chains[index]["flops"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def scan_input(netlist, name):
    pattern = re.compile(r"^ \w+ \\?" + re.escape(name) + r" +\((?:[^;]*?)\.SI\(([^)]*)\)", re.M)
    match = pattern.search(netlist)
    if not match:
        sys.exit(f"plant: {name} has no scan input in the netlist")
    return match


INSTANCE = re.compile(r"^ (\w+) (\\?\S+) +\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rdata_out"}


def ungate_macro_enables(netlist):
    instances = []
    driver = {}
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name, pins, match.span(3)))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = len(instances) - 1

    # scan_en and its buffer tree, with the polarity of each net
    polarity = {"scan_en": 0}
    grown = True
    while grown:
        grown = False
        for cell, name, pins, span in instances:
            if pins.get("A") in polarity and pins.get("Y") and pins["Y"] not in polarity:
                if cell.startswith(("BUF", "HB")):
                    polarity[pins["Y"]] = polarity[pins["A"]]
                    grown = True
                elif cell.startswith("INV"):
                    polarity[pins["Y"]] = 1 - polarity[pins["A"]]
                    grown = True

    # gates within three levels in front of the macros' enable pins
    cone = set()
    front = [pins[pin] for cell, name, pins, span in instances if cell.startswith("fakeregfile")
             for pin in ("ren_in", "wen_in")]
    for level in range(3):
        found = []
        for net in front:
            index = driver.get(net)
            if index is None or index in cone or instances[index][0].startswith(("SDF", "DFF", "fakeregfile")):
                continue
            cone.add(index)
            found += [net for pin, net in instances[index][2].items() if pin not in OUTPUTS]
        front = found

    # scan_en held at 0 on those gates' inputs
    edits = []
    for index in cone:
        cell, name, pins, (start, end) = instances[index]
        if pins.get("Y") in polarity:
            continue
        body = netlist[start:end]
        changed = CONNECTION.sub(
            lambda m: f".{m.group(1)}(1'b{polarity[m.group(2).strip()]})"
            if m.group(1) not in OUTPUTS and m.group(2).strip() in polarity else m.group(0), body)
        if changed != body:
            edits.append((start, end, changed))
    if not edits:
        sys.exit("plant: no gate in front of the SRAM enables reads scan_en")
    for start, end, changed in sorted(edits, reverse=True):
        netlist = netlist[:start] + changed + netlist[end:]
    return netlist, len(edits)


def main():
    parser = argparse.ArgumentParser(description="bad inputs for the scan shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    netlist = pathlib.Path(args.netlist).read_text()
    order, chains = read_chains(args.chains)

    # swapped: flops 101 and 102 of chain 3 trade scan inputs, so 101 feeds
    # itself and the chain loses one flop
    first, second = chains[3]["flops"][100:102]
    first_input = scan_input(netlist, first)
    second_input = scan_input(netlist, second)
    spans = sorted([(first_input.span(1), second_input.group(1)), (second_input.span(1), first_input.group(1))])
    swapped = netlist
    for (start, end), net in reversed(spans):
        swapped = swapped[:start] + net + swapped[end:]
    (output / "swapped").mkdir(parents=True, exist_ok=True)
    (output / "swapped" / "place.v").write_text(swapped)
    write_chains(output / "swapped" / "scan_chains.txt", order, chains)

    # short: chain 12 is listed without its last flop
    short = {index: {"header": list(chain["header"]), "flops": list(chain["flops"])} for index, chain in chains.items()}
    short[12]["flops"].pop()
    short[12]["header"][4] = str(int(short[12]["header"][4]) - 1)
    short[12]["header"][5] = str(int(short[12]["header"][5]) - 1)
    write_chains(output / "short" / "scan_chains.txt", order, short)
    (output / "short" / "place.v").write_text(netlist)

    # missing: chain 7 is left out of the list
    write_chains(output / "missing" / "scan_chains.txt", [index for index in order if index != 7], chains)
    (output / "missing" / "place.v").write_text(netlist)

    # ungated: the payload enables no longer see scan_en, so shift writes and reads the SRAMs
    ungated, count = ungate_macro_enables(netlist)
    (output / "ungated").mkdir(parents=True, exist_ok=True)
    (output / "ungated" / "place.v").write_text(ungated)
    write_chains(output / "ungated" / "scan_chains.txt", order, chains)

    print(f"plant: swapped the scan inputs of {first} and {second}, shortened chain 12, dropped chain 7, "
          f"cut scan_en from {count} gates in front of the SRAM enables")


if __name__ == "__main__":
    main()
