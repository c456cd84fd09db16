#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "R", "SL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.M | re.S)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def main():
    parser = argparse.ArgumentParser(description="models of the cells of a netlist, renamed from the RVT ones of the platform")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the platform's models")
    parser.add_argument("--own", nargs="*", default=[], help="the project's own models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.own:
        own.update(blocks(pathlib.Path(path).read_text(), "module"))

    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = pathlib.Path(path).read_text()
        primitives.update(blocks(text, "primitive"))
        modules.update(blocks(text, "module"))

    netlist = pathlib.Path(args.netlist).read_text()
    masters = sorted(set(INSTANCE.findall(netlist)) - KEYWORDS - own - set(blocks(netlist, "module")))

    missing = []
    text = ["// written by scripts/scan_cell_models.py from the platform's models", "`timescale 1ns/10ps", ""]
    text += primitives.values()
    for master in masters:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", master)
        base = match and match.group(2) in FLAVOURS and modules.get(f"{match.group(1)}_ASAP7_75t_R")
        if not base:
            missing.append(master)
            continue
        model = re.sub(r"\b(\w+)_ASAP7_75t_R\b", master, base, count=1)

        # flops and latches get 10 ps from clock to output, so that a register
        # behind the clock gate or the tree never takes data launched at the same edge
        model = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", model)
        text.append(model)

    if missing:
        print(f"FAIL scan: no model for {' '.join(missing)}", file=sys.stderr)
        return 1
    pathlib.Path(args.output).write_text("\n\n".join(text) + "\n")
    print(f"scan: models of {len(masters)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
