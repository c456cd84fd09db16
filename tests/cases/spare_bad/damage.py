import argparse
import csv

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.spares) as file:
    spares = list(csv.DictReader(file, delimiter="\t"))
clusters = sorted({spare["cluster"] for spare in spares})
cluster = clusters[len(clusters) // 2]
members = [spare["instance"] for spare in spares if spare["cluster"] == cluster]
flop = next(name for name in members if "_sdfh_" in name)
gate = next(name for name in members if "_nand2_" in name)


def load():
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), args.def_file)
    return database.getChip().getBlock()


def nearest_signal_net(block, inst):
    x, y = inst.getLocation()
    best = None
    for other in block.getInsts():
        if other.getName().startswith("spare_") or other.getMaster().getType() != "CORE":
            continue
        for iterm in other.getITerms():
            net = iterm.getNet()
            if iterm.getIoType() != "OUTPUT" or net is None or net.getSigType() != "SIGNAL":
                continue
            ox, oy = other.getLocation()
            distance = abs(ox - x) + abs(oy - y)
            if best is None or distance < best[0]:
                best = (distance, net)
    return best[1]


def write(block, case):
    odb.write_def(block, f"{args.output}/{case}.def")
    print(f"damage: {case}")


# a spare input on a signal net
block = load()
inst = block.findInst(gate)
iterm = inst.findITerm("A")
iterm.disconnect()
iterm.connect(nearest_signal_net(block, inst))
write(block, "input_on_signal")

# a cluster removed, with its tie net
block = load()
for name in members:
    odb.dbInst_destroy(block.findInst(name))
odb.dbNet_destroy(block.findNet(f"{cluster}_tie"))
write(block, "cluster_removed")

# a real flop under a spare flop's name, the spare gone
block = load()
spare = block.findInst(flop)
x, y = spare.getLocation()
odb.dbInst_destroy(spare)
real = min((inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")),
           key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
print(f"damage: {real.getName()} renamed {flop}")
real.rename(flop)
write(block, "real_flop_named_spare")

# a spare flop whose scan enable is cut from its tie
block = load()
block.findInst(flop).findITerm("SE").disconnect()
write(block, "spare_flop_untied")

# the spare layout as it stands, for the scan check without the spare list
block = load()
write(block, "unlisted")
