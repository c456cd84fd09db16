import argparse
import csv
import fnmatch
import math
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--clusters", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--routed", action="store_true")
parser.add_argument("--report", required=True)
parser.add_argument("--used")
parser.add_argument("--start")
args = parser.parse_args()
if (args.used is None) != (args.start is None):
    parser.error("--used and --start go together")

misses = 0
lines = []


def verdict(item, ok, text):
    global misses
    if not ok:
        misses += 1
    line = f"{'pass' if ok else 'FAIL'} spare {item}: {text}"
    lines.append(line)
    print(line)


def examples(names):
    return " (" + ", ".join(sorted(names)[:4]) + ")" if names else ""


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


table = read_tsv(args.table)
clusters = {row["cluster"]: row for row in read_tsv(args.clusters)}
listed = {row["instance"]: row for row in read_tsv(args.spares)}
cells = {row["kind"]: row["cell"] for row in table}
tie_kind = "tielo"



def load(def_file):
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_file)
    return database.getChip().getBlock()


block = load(args.def_file)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# the clusters that the rule asks for, from the core and the pitch
pitch = args.pitch * dbu
columns = math.ceil((core.xMax() - core.xMin()) / pitch)
grid_rows = math.ceil((core.yMax() - core.yMin()) / pitch)
expected = {}
for grid_row in range(grid_rows):
    for column in range(columns):
        cluster = f"spare_r{grid_row:02d}_c{column:02d}"
        for row in table:
            for number in range(1, int(row["count"]) + 1):
                expected[f"{cluster}_{row['kind']}_{number}"] = (cluster, row["kind"])
missing = [name for name in expected if block.findInst(name) is None]
unlisted = [name for name in expected if name not in listed or name.rsplit("_", 2)[0] not in clusters]
verdict("present", not missing and not unlisted,
        f"{len(expected) - len(missing)} of {len(expected)} spares in {columns} x {grid_rows} clusters, "
        f"{len(missing)} missing{examples(missing)}, {len(unlisted)} not in the list{examples(unlisted)}")

spares = {name: block.findInst(name) for name in expected if block.findInst(name) is not None}
wrong_kind = [name for name, inst in spares.items() if inst.getMaster().getName() != cells[expected[name][1]]]
verdict("kind", not wrong_kind, f"{len(wrong_kind)} spares of another cell than their kind{examples(wrong_kind)}")

unfixed = [name for name, inst in spares.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
verdict("fixed", not unfixed, f"{len(unfixed)} spares not fixed{examples(unfixed)}")

outside = []
for name, inst in spares.items():
    cluster = clusters.get(expected[name][0])
    box = inst.getBBox()
    if cluster is None or not (round(float(cluster["box_x0"]) * dbu) <= box.xMin()
                               and box.xMax() <= round(float(cluster["box_x1"]) * dbu)
                               and round(float(cluster["box_y0"]) * dbu) <= box.yMin()
                               and box.yMax() <= round(float(cluster["box_y1"]) * dbu)):
        outside.append(name)
verdict("box", not outside, f"{len(outside)} spares outside their cluster's box{examples(outside)}")

dont_use = re.search(r"^set dont_use_cells \{([^}]*)\}", open(args.settings).read(), re.M).group(1).split()
barred = sorted({cell for cell in cells.values() if any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use)})
verdict("dont_use", not barred, f"{len(barred)} kinds on the don't-use list {' '.join(dont_use)}{examples(barred)}")


# a changed layout's used spares, from its list; the items below judge the unused spares alone
used_rows = read_tsv(args.used) if args.used else []
used = {row["instance"]: row for row in used_rows if row["kind"] != "-"}
unused = {name: inst for name, inst in spares.items() if name not in used}


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


# ties: every input on its cluster's tie net, driven by the cluster's own tie cell alone
untied = []
foreign = []
for name, inst in unused.items():
    cluster, kind = expected[name]
    if kind == tie_kind:
        continue
    for iterm in signal_iterms(inst, "INPUT"):
        net = iterm.getNet()
        drivers = [] if net is None else [other for other in net.getITerms() if other.getIoType() == "OUTPUT"]
        if (net is None or net.getName() != f"{cluster}_tie" or len(drivers) != 1
                or drivers[0].getInst().getName() != f"{cluster}_{tie_kind}_1" or net.getBTerms()):
            untied.append(f"{name}/{iterm.getMTerm().getName()}")
for cluster in clusters:
    net = block.findNet(f"{cluster}_tie")
    if net is None:
        continue
    for iterm in net.getITerms():
        if iterm.getIoType() == "INPUT" and (expected.get(iterm.getInst().getName(), ("",))[0] != cluster
                                             or iterm.getInst().getName() in used):
            foreign.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
verdict("ties", not untied and not foreign,
        f"{len(untied)} spare inputs off their cluster's tie net{examples(untied)}, "
        f"{len(foreign)} other inputs on a tie net{examples(foreign)}")

loaded = []
for name, inst in unused.items():
    if expected[name][1] == tie_kind:
        continue
    for iterm in signal_iterms(inst, "OUTPUT"):
        net = iterm.getNet()
        if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            loaded.append(f"{name}/{iterm.getMTerm().getName()}")
verdict("open", not loaded, f"{len(loaded)} spare outputs that drive a net{examples(loaded)}")

chained = []
with open(args.chains) as file:
    for line in file:
        member = line.strip().replace("\\", "")
        if member in unused:
            chained.append(member)



# the clock nets, from the clock port through buffers, inverters and gates
def trace_clock(block):
    clock_nets = set()
    queue = [block.findBTerm("clk").getNet()]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in clock_nets:
            continue
        clock_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT" or not re.match(r"(BUF|HB|INV|CKINV|ICG)", iterm.getInst().getMaster().getName()):
                continue
            for output in signal_iterms(iterm.getInst(), "OUTPUT"):
                queue.append(output.getNet())
    return clock_nets


clock_nets = trace_clock(block)
on_tree = sorted({name for name, inst in unused.items() for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getName() in clock_nets})
verdict("scan_and_clock", not chained and not on_tree,
        f"{len(chained)} spares on a scan chain{examples(chained)}, "
        f"{len(on_tree)} on the {len(clock_nets)} clock nets{examples(on_tree)}")

# reach, from each logic cell's centre to the nearest spare of every kind
centres = []
centre_names = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") or inst.getName() in expected:
        continue
    if inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    centre_names.append(inst.getName())
centres = numpy.array(centres) / dbu
reach_text = []
worst_reach = 0.0
for row in table:
    points = []
    for name, inst in unused.items():
        if expected[name][1] == row["kind"]:
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not points:
        reach_text.append(f"{row['kind']} none")
        worst_reach = math.inf
        continue
    points = numpy.array(points)
    nearest = numpy.empty(len(centres))
    for start in range(0, len(centres), 4096):
        chunk = centres[start:start + 4096]
        distance = (numpy.abs(chunk[:, None, 0] - points[None, :, 0])
                    + numpy.abs(chunk[:, None, 1] - points[None, :, 1]))
        nearest[start:start + 4096] = distance.min(1)
    farthest = int(nearest.argmax())
    reach_text.append(f"{row['kind']} {nearest.max():.2f}" + (
        f" at {centre_names[farthest]} ({centres[farthest][0]:.2f}, {centres[farthest][1]:.2f})"
        if nearest.max() > args.reach else ""))
    worst_reach = max(worst_reach, nearest.max())
verdict("reach", worst_reach <= args.reach,
        f"largest distance from {len(centres)} cells to a spare of each kind, in um: {', '.join(reach_text)} "
        f"(at most {args.reach})")

# tie wires: present, and on M2 and above, reached through V1
if args.routed:
    text = open(args.def_file).read()
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    tie_wires = {}
    for match in re.finditer(r"\n\s*- (spare_r\d+_c\d+_tie) (.*?);", nets_section, re.S):
        tie_wires[match.group(1)] = match.group(2)
    unrouted = [cluster for cluster in clusters if "ROUTED" not in tie_wires.get(f"{cluster}_tie", "")]
    on_metal1 = []
    for net, body in tie_wires.items():
        for element in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            tokens = element.split()
            if not tokens or tokens[0] != "M1":
                continue
            points = element.count("(")
            if "RECT" in tokens or points > 1 or (points == 1 and not re.search(r"\)\s*\S+", element)):
                on_metal1.append(net)
                break
    verdict("tie_wires", not unrouted and not on_metal1,
            f"{len(clusters) - len(unrouted)} of {len(clusters)} tie nets routed, "
            f"{len(on_metal1)} with wires or patches on M1{examples(on_metal1)}")


def plain(name):
    return name.replace("\\", "")


def net_of(iterm):
    return "-" if iterm is None or iterm.getNet() is None else plain(iterm.getNet().getName())


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def place(inst):
    return inst.getLocation(), inst.getOrient()


# the list may name an instance with its bus brackets escaped or not
def find_iterm(block, instance, pin):
    inst = block.findInst(instance) or block.findInst(re.sub(r"(?<!\\)([\[\]])", r"\\\1", instance))
    return None if inst is None else inst.findITerm(pin)


# a metal change against its start layout: used spares, released pins and the flag flop's clock
if args.used:
    start = load(args.start)

    roles = {"logic", "flag", "clock", "scan_enable", "scan_in", "scan_out", "hold", "replaced"}
    bad_rows = []
    for row in used_rows:
        start_iterm = find_iterm(start, row["instance"], row["pin"])
        if row["role"] not in roles or start_iterm is None or net_of(start_iterm) != plain(row["start_net"]):
            bad_rows.append(f"{row['instance']}/{row['pin']}")
        elif row["kind"] != "-" and (expected.get(row["instance"]) != (row["cluster"], row["kind"])
                                     or row["instance"] not in listed):
            bad_rows.append(f"{row['instance']}/{row['pin']}")
        elif row["kind"] == "-" and row["instance"] in expected:
            bad_rows.append(f"{row['instance']}/{row['pin']}")
    listed_pins = {(plain(row["instance"]), row["pin"]) for row in used_rows}
    unlisted_pins = []
    for name in used:
        inst = block.findInst(name)
        for iterm in [] if inst is None else signal_iterms(inst, "INPUT") + signal_iterms(inst, "OUTPUT"):
            if (name, iterm.getMTerm().getName()) not in listed_pins:
                unlisted_pins.append(pin_name(iterm))
    clock_rows = [row for row in used_rows if row["role"] == "clock"]
    released_rows = [row for row in used_rows if row["kind"] == "-"]
    verdict("used_list", not bad_rows and not unlisted_pins and len(clock_rows) == 1
            and len(listed_pins) == len(used_rows),
            f"{len(used_rows)} rows, {len(used)} used spares and {len(released_rows)} released pins, "
            f"{len(bad_rows)} rows whose role, kind, cluster or start net disagree with the start layout"
            f"{examples(bad_rows)}, {len(unlisted_pins)} signal pins of used spares without a row{examples(unlisted_pins)}, "
            f"{len(used_rows) - len(listed_pins)} repeated, {len(clock_rows)} clock rows")

    changed = []
    for name, inst in unused.items():
        start_inst = start.findInst(name)
        if start_inst is None or place(inst) != place(start_inst):
            changed.append(name)
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") and net_of(iterm) != net_of(
                    start_inst.findITerm(iterm.getMTerm().getName())):
                changed.append(pin_name(iterm))
    verdict("unused", not changed,
            f"{len(unused)} unused spares, {len(changed)} pins or places not as in the start layout{examples(changed)}")

    misplaced = []
    for name, row in used.items():
        inst = block.findInst(name)
        start_inst = start.findInst(name)
        if (inst is None or start_inst is None or inst.getMaster().getName() != cells.get(row["kind"])
                or inst.getPlacementStatus() not in ("FIRM", "LOCKED") or place(inst) != place(start_inst)):
            misplaced.append(name)
    verdict("used_cells", not misplaced,
            f"{len(used)} used spares, {len(misplaced)} missing, of another cell, not fixed or moved{examples(misplaced)}")

    still_tied = []
    for name, row in used.items():
        inst = block.findInst(name)
        if inst is None:
            continue
        for iterm in signal_iterms(inst, "INPUT"):
            if net_of(iterm) == "-" or re.fullmatch(r"spare_r\d+_c\d+_tie", net_of(iterm)):
                still_tied.append(pin_name(iterm))
    verdict("used_inputs", not still_tied,
            f"{len(still_tied)} inputs of used spares open or on a tie net{examples(still_tied)}")

    off_net = [f"{row['instance']}/{row['pin']}" for row in used_rows if row["kind"] != "-"
               and net_of(find_iterm(block, row["instance"], row["pin"])) != plain(row["net"])]
    verdict("used_pins", not off_net,
            f"{len(used_rows) - len(released_rows)} listed pins of used spares, {len(off_net)} not on their listed net"
            f"{examples(off_net)}")

    # every released pin off the list must keep its start net
    released_off = [f"{row['instance']}/{row['pin']}" for row in released_rows
                    if net_of(find_iterm(block, row["instance"], row["pin"])) != plain(row["net"])
                    or plain(row["net"]) == plain(row["start_net"])]
    released_changed = []
    for start_inst in start.getInsts():
        name = start_inst.getName()
        if name in expected:
            continue
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != start_inst.getMaster().getName() or place(inst) != place(start_inst):
            released_changed.append(name)
            continue
        for start_iterm in start_inst.getITerms():
            pin = start_iterm.getMTerm().getName()
            if (start_iterm.getSigType() in ("POWER", "GROUND") or (plain(name), pin) in listed_pins
                    or net_of(start_iterm) == net_of(inst.findITerm(pin))):
                continue
            released_changed.append(f"{name}/{pin}")
    released_changed += [inst.getName() for inst in block.getInsts() if start.findInst(inst.getName()) is None]
    verdict("released", not released_off and not released_changed,
            f"{len(released_rows)} listed released pins, {len(released_off)} not moved to their listed net"
            f"{examples(released_off)}, {len(released_changed)} other released pins or cells not as in the start layout"
            f"{examples(released_changed)}")

    # the flag flop's leaf: the same driver and sinks as before, with the flag flop added
    if len(clock_rows) == 1:
        flag = clock_rows[0]["instance"]
        leaf = plain(clock_rows[0]["net"])
        start_clock_nets = {plain(name) for name in trace_clock(start)}
        nets = {}
        for side, layout in (("start", start), ("final", block)):
            net = next((net for net in layout.getNets() if plain(net.getName()) == leaf), None)
            if net is None:
                nets[side] = None
                continue
            drivers = sorted([pin_name(iterm) for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
                             + [bterm.getName() for bterm in net.getBTerms()])
            sinks = sorted(pin_name(iterm) for iterm in net.getITerms()
                           if iterm.getIoType() == "INPUT" and iterm.getInst().getName() != flag)
            nets[side] = (drivers, sinks)
        flag_iterm = find_iterm(block, flag, clock_rows[0]["pin"])
        on_leaf = net_of(flag_iterm) == leaf
        same = nets["start"] is not None and nets["start"] == nets["final"]
        sinks = len(nets["start"][1]) if nets["start"] else 0
        verdict("flag_clock", on_leaf and same and leaf in start_clock_nets,
                f"{flag}/{clock_rows[0]['pin']} on {net_of(flag_iterm)}, listed {leaf}, "
                f"{'a' if leaf in start_clock_nets else 'not a'} clock net of the start layout, "
                f"driver and {sinks} other sinks {'as' if same else 'not as'} in the start layout")
    else:
        verdict("flag_clock", False, f"{len(clock_rows)} clock rows in the list")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares.values()) / dbu / dbu
summary = f"spare check: {len(spares)} spares, {area:.1f} um2, {misses} missed"
lines.append(summary)
print(summary)
with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
