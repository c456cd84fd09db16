import argparse
import csv
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--mapped", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--flag", required=True, help="the added register")
parser.add_argument("--chain-length", type=int, required=True, help="length of the chains that take the flop")
parser.add_argument("--hold-hops", nargs="*", default=[], choices=["in", "out"],
                    help="scan hops of the flop that take a spare buffer for hold")
parser.add_argument("--edits", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t"))


database = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), args.def_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

kinds = {row["cell"]: row["kind"] for row in read_tsv(args.table)}
spares = {row["instance"]: row for row in read_tsv(args.spares)}
free = {}
for name, row in spares.items():
    free.setdefault(row["kind"], []).append(name)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"assign: no net {net_name} in the layout")
    return [center(iterm.getInst()) for iterm in net.getITerms()]


def instance(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"assign: no instance {name} in the layout")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        sys.exit(f"assign: {inst.getName()} has no pin {pin}")
    net = iterm.getNet()
    return net.getName() if net is not None else "-"


# the mapped logic: its cells, and its ports on layout nets and pins
cells = []
text = open(args.mapped).read()
for match in re.finditer(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    cell_type, name, body = match.groups()
    if cell_type in ("module", "input", "output", "wire"):
        continue
    if cell_type not in kinds:
        sys.exit(f"assign: {cell_type} of {name} is not a spare kind")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^\s)]+)\s*\)", body))
    cells.append({"name": name, "type": cell_type, "kind": kinds[cell_type], "pins": pins})
ports = {row["port"]: row for row in read_tsv(args.ports)}

flag_qn = f"metal_{args.flag.split('.')[-1]}_qn"
flag_d = f"metal_{args.flag.split('.')[-1]}_d"


# a port's layout net, or a new net for the flag and the changed data pins
def layout_net(port):
    row = ports[port]
    if row["direction"] == "input":
        if row["net"] == f"{args.flag}/QN":
            return flag_qn
        return row["net"]
    if row["net"] == f"{args.flag}/D":
        return flag_d
    register, pin = row["net"].rsplit("/", 1)
    register = re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)?_$", "", register.split(".")[-1])
    return "metal_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_") + "_" + pin.lower()


internal = {}
for cell in cells:
    for pin, wire in cell["pins"].items():
        if wire in ports:
            cell["pins"][pin] = layout_net(wire)
        else:
            internal.setdefault(wire, f"metal_net{len(internal) + 1}")
            cell["pins"][pin] = internal[wire]
changed_pins = []
for port, row in sorted(ports.items()):
    if row["direction"] == "output" and row["net"] != f"{args.flag}/D":
        register, pin = row["net"].rsplit("/", 1)
        changed_pins.append((register, pin, layout_net(port)))

# the chains that may take one more flop, hop by hop
chains = []
current = None
for line in open(args.chains):
    if line.startswith("#"):
        continue
    words = line.split()
    if words[0] == "chain":
        current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "flops": []}
        chains.append(current)
    else:
        current["flops"].append(words[0])

# the flop first: near the logic's layout nets and a hop of a short chain
points = []
for row in ports.values():
    if row["direction"] == "input" and not row["net"].startswith(args.flag):
        points += net_points(row["net"])
for register, pin, _ in changed_pins:
    points.append(center(instance(register)))
middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
best = None
for chain in chains:
    if len(chain["flops"]) != args.chain_length:
        continue
    for before, after in zip(chain["flops"], chain["flops"][1:]):
        a = center(instance(before))
        b = center(instance(after))
        for name in free["sdfh"]:
            place = center(instance(name))
            cost = distance(place, middle) + distance(place, a) + distance(place, b)
            if best is None or cost < best[0]:
                best = (cost, name, chain["index"], before, after)
_, flop, chain_index, before, after = best
free["sdfh"].remove(flop)
flop_place = center(instance(flop))

# its clock: the leaf of the core clock with the sink nearest to it
leaf = None
for net in block.getNets():
    name = net.getName()
    if not re.fullmatch(r"clknet_leaf_\d+_clk", name):
        continue
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() != "CLK":
            continue
        reach = distance(center(iterm.getInst()), flop_place)
        if leaf is None or reach < leaf[0]:
            leaf = (reach, name)
leaf_net = block.findNet(leaf[1])
enables = {}
for iterm in leaf_net.getITerms():
    inst = iterm.getInst()
    if iterm.getMTerm().getName() == "CLK" and inst.findITerm("SE") is not None:
        enable = pin_net(inst, "SE")
        enables[enable] = enables.get(enable, 0) + 1
scan_enable = max(sorted(enables), key=lambda name: enables[name])

# the hop: the flop takes the next flop's scan input, and drives it
after_inst = instance(after)
hop_net = pin_net(after_inst, "SI")
flop_pins = {"D": flag_d, "QN": flag_qn, "CLK": leaf[1], "SE": scan_enable, "SI": hop_net}
buffers = []
for hop in args.hold_hops:
    ends = (center(instance(before)), flop_place) if hop == "in" else (flop_place, center(instance(after)))
    halfway = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
    spare = min(free["buf"], key=lambda name: (distance(center(instance(name)), halfway), name))
    free["buf"].remove(spare)
    net = f"metal_scan_hop_{hop}"
    if hop == "in":
        buffers.append((spare, {"A": hop_net, "Y": net}))
        flop_pins["SI"] = net
    else:
        buffers.append((spare, {"A": flag_qn, "Y": net}))
changed_pins.append((after, "SI", "metal_scan_hop_out" if "out" in args.hold_hops else flag_qn))

# logic cells near what they connect, placed by the mean of their pins
places = {cell["name"]: middle for cell in cells}
fixed_points = {}
for cell in cells:
    fixed_points[cell["name"]] = []
    for pin, net in cell["pins"].items():
        if net in (flag_qn, flag_d):
            fixed_points[cell["name"]].append(flop_place)
        elif not net.startswith("metal_"):
            fixed_points[cell["name"]] += net_points(net)
        elif any(net == target for _, _, target in changed_pins):
            fixed_points[cell["name"]] += [center(instance(register)) for register, _, target in changed_pins
                                           if target == net]
for _ in range(20):
    for cell in cells:
        pulls = list(fixed_points[cell["name"]])
        for other in cells:
            if other is cell:
                continue
            if set(other["pins"].values()) & set(n for n in cell["pins"].values() if n.startswith("metal_net")):
                pulls.append(places[other["name"]])
        places[cell["name"]] = (sum(x for x, _ in pulls) / len(pulls), sum(y for _, y in pulls) / len(pulls))

assigned = {}
for cell in sorted(cells, key=lambda cell: (-len(fixed_points[cell["name"]]), cell["name"])):
    options = free[cell["kind"]]
    if not options:
        sys.exit(f"assign: no free spare of kind {cell['kind']}")
    spare = min(options, key=lambda name: (distance(center(instance(name)), places[cell["name"]]), name))
    options.remove(spare)
    assigned[cell["name"]] = spare

# the stage's edits and the used list
rows = []
edits = []
for cell in cells:
    spare = assigned[cell["name"]]
    inst = instance(spare)
    for pin, net in sorted(cell["pins"].items()):
        role = "logic"
        rows.append((spare, cell["kind"], spares[spare]["cluster"], pin, pin_net(inst, pin), net, role))
        edits.append((spare, pin, net))
inst = instance(flop)
for pin, net in flop_pins.items():
    role = {"D": "flag", "QN": "flag", "CLK": "clock", "SE": "scan_enable", "SI": "scan_in"}[pin]
    rows.append((flop, "sdfh", spares[flop]["cluster"], pin, pin_net(inst, pin), net, role))
    edits.append((flop, pin, net))
for spare, pins in buffers:
    inst = instance(spare)
    for pin, net in sorted(pins.items()):
        rows.append((spare, "buf", spares[spare]["cluster"], pin, pin_net(inst, pin), net, "hold"))
        edits.append((spare, pin, net))
for register, pin, net in changed_pins:
    role = "scan_out" if pin == "SI" else "replaced"
    rows.append((register, "-", "-", pin, pin_net(instance(register), pin), net, role))
    edits.append((register, pin, net))

with open(args.edits, "w") as file:
    for spare, pin, net in edits:
        file.write(f"connect\t{spare}\t{pin}\t{net}\n")
with open(args.used, "w") as file:
    file.write("instance\tkind\tcluster\tpin\tstart_net\tnet\trole\n")
    for row in rows:
        file.write("\t".join(row) + "\n")

by_kind = {}
by_cluster = {}
for spare in list(assigned.values()) + [flop] + [spare for spare, _ in buffers]:
    kind = spares[spare]["kind"]
    cluster = spares[spare]["cluster"]
    by_kind[kind] = by_kind.get(kind, 0) + 1
    by_cluster[cluster] = by_cluster.get(cluster, 0) + 1
with open(args.report, "w") as file:
    file.write(f"spares used: {len(assigned) + 1 + len(buffers)}\n")
    for kind in sorted(by_kind):
        file.write(f"kind {kind}: {by_kind[kind]}\n")
    for cluster in sorted(by_cluster):
        file.write(f"cluster {cluster}: {by_cluster[cluster]}\n")
    file.write(f"flop {flop} on chain {chain_index} between {before} and {after}\n")
    file.write(f"clock leaf {leaf[1]}, nearest sink {leaf[0]:.2f} um; scan enable {scan_enable}\n")
    for spare, pins in buffers:
        file.write(f"hold buffer {spare} from {pins['A']} to {pins['Y']}\n")
    for cell in cells:
        spare = assigned[cell["name"]]
        file.write(f"cell {cell['name']} {cell['type']} on {spare}, "
                   f"{distance(center(instance(spare)), places[cell['name']]):.2f} um from its mean\n")
print(f"assign: {len(assigned)} logic spares, {len(buffers)} hold buffers and flop {flop} in {len(by_cluster)} clusters "
      f"({', '.join(sorted(by_cluster))}); chain {chain_index} hop {before} to {after}; clock {leaf[1]}")
