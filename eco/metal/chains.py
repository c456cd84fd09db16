import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), args.def_file)
block = database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


# the next scan input from a net, through buffers and inverters only
def next_stop(net, scan_out):
    stack = [(net, 0)]
    found = []
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out:
                found.append((None, inversions))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append((inst, inversions))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    stack.append((output.getNet(), inversions + (1 if "INV" in master else 0)))
    return found


lines = ["# chain scan_in scan_out flops inversions, then the flops from scan_in to scan_out"]
for chain in range(args.chains):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"chains: no net on {scan_in}")
    net = bterm.getNet()
    flops = []
    inversions = 0
    while True:
        stops = next_stop(net, scan_out)
        if len(stops) != 1:
            names = ", ".join(plain(inst.getName()) if inst else scan_out for inst, _ in stops)
            sys.exit(f"chains: chain {chain} after {len(flops)} flops reaches {len(stops)} stops ({names})")
        inst, hop_inversions = stops[0]
        inversions += hop_inversions
        if inst is None:
            break
        flops.append(plain(inst.getName()))
        if len(flops) > 100000:
            sys.exit(f"chains: chain {chain} does not end")
        output = inst.findITerm("QN")
        inversions += 1
        if output is None or output.getNet() is None:
            sys.exit(f"chains: {plain(inst.getName())} on chain {chain} drives nothing")
        net = output.getNet()
    lines.append(f"chain {chain} {scan_in} {scan_out} {len(flops)} {inversions}")
    lines += flops
with open(args.output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"chains: {args.chains} chains of {min(int(line.split()[4]) for line in lines if line.startswith('chain '))} "
      f"to {max(int(line.split()[4]) for line in lines if line.startswith('chain '))} flops written to {args.output}")
