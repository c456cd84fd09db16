import argparse
import csv
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.used) as file:
    rows = list(csv.DictReader(file, delimiter="\t"))
with open(args.spares) as file:
    spares = list(csv.DictReader(file, delimiter="\t"))
used = {row["instance"] for row in rows if row["kind"] != "-"}
flag = next(row["instance"] for row in rows if row["role"] == "clock")
flag_cluster = next(row["cluster"] for row in rows if row["role"] == "clock")


def load():
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), args.def_file)
    return database.getChip().getBlock()


# the list may name an instance with its bus brackets escaped or not
def find_inst(block, name):
    return block.findInst(name) or block.findInst(re.sub(r"(?<!\\)([\[\]])", r"\\\1", name))


def write(block, case):
    odb.write_def(block, f"{args.output}/{case}.def")
    print(f"damage: {case}")


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


# a used spare's input back on its cluster's tie net
block = load()
row = next(row for row in rows if row["role"] == "logic"
           and block.findInst(row["instance"]).findITerm(row["pin"]).getIoType() == "INPUT")
move(block.findInst(row["instance"]).findITerm(row["pin"]), block.findNet(f"{row['cluster']}_tie"))
print(f"damage: {row['instance']}/{row['pin']} on {row['cluster']}_tie")
write(block, "used_spare_tied")

# an unused spare of the flag flop's cluster on the net that a released pin now takes
block = load()
spare = next(spare["instance"] for spare in spares if spare["cluster"] == flag_cluster
             and spare["instance"] not in used and spare["kind"] in ("nand2", "nor2", "inv", "buf"))
released = next(row for row in rows if row["role"] == "replaced")
net = find_inst(block, released["instance"]).findITerm(released["pin"]).getNet()
move(block.findInst(spare).findITerm("A"), net)
print(f"damage: {spare}/A on {net.getName()}")
write(block, "unused_on_signal")

# the flag flop's clock on the leaf of the nearest flop that is not on its own
block = load()
clock = block.findInst(flag).findITerm("CLK")
x, y = block.findInst(flag).getLocation()
other = min((inst.findITerm("CLK").getNet() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")
             and inst.findITerm("CLK").getNet() not in (None, clock.getNet())),
            key=lambda net: min(abs(iterm.getInst().getLocation()[0] - x) + abs(iterm.getInst().getLocation()[1] - y)
                                for iterm in net.getITerms()))
move(clock, other)
print(f"damage: {flag}/CLK on {other.getName()}")
write(block, "flag_other_clock")

# the chain bypasses the flag flop: the next scan input takes the flag flop's own scan input net
block = load()
flop = block.findInst(flag)
scan_in = flop.findITerm("SI")
incoming = scan_in.getNet()
nets = [flop.findITerm("QN").getNet()]
following = None
while nets and following is None:
    net = nets.pop(0)
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getIoType() != "INPUT":
            continue
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            following = iterm
        elif re.match(r"(BUF|HB)", master):
            nets.append(iterm.getInst().findITerm("Y").getNet())
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            following = bterm
scan_in.disconnect()
following.disconnect()
following.connect(incoming)
print(f"damage: {flag} left out of its chain, {incoming.getName()} on to the next scan input")
write(block, "flag_off_chain")
