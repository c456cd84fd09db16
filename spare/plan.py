import argparse
import csv
import math
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--slice-sites", required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--box", type=float, required=True)
parser.add_argument("--clusters", required=True)
parser.add_argument("--spares", required=True)
args = parser.parse_args()

settings = open(args.settings).read()
halo = float(re.search(r"^set macro_halo (\S+)", settings, re.M).group(1))

database = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), args.def_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(args.table) as file:
    table = list(csv.DictReader(file, delimiter="\t"))
masters = {row["kind"]: database.findMaster(row["cell"]) for row in table}
for kind, master in masters.items():
    if master is None:
        sys.exit(f"plan: no cell for kind {kind}")

# free sites of the core rows, fill counted as free
core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
row_ys = numpy.array(sorted({row.getBBox().yMin() for row in rows}))
row_index = {int(y): index for index, y in enumerate(row_ys)}
site_count = (core.xMax() - core.xMin()) // site_width
free = numpy.zeros((len(row_ys), site_count), dtype=bool)
orient = {}
for row in rows:
    box = row.getBBox()
    first = (box.xMin() - core.xMin()) // site_width
    free[row_index[box.yMin()], first:first + (box.xMax() - box.xMin()) // site_width] = True
    orient[row_index[box.yMin()]] = row.getOrient()


def block_area(x0, y0, x1, y1):
    first_row = numpy.searchsorted(row_ys, y0 - row_height + 1)
    last_row = numpy.searchsorted(row_ys, y1)
    first_site = max(0, (x0 - core.xMin()) // site_width)
    last_site = min(site_count, -(-(x1 - core.xMin()) // site_width))
    free[first_row:last_row, first_site:last_site] = False


forbidden = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    if master.isBlock():
        grow = round(halo * dbu)
        area = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        forbidden.append(area)
        block_area(*area)
    else:
        block_area(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    forbidden.append(area)
    block_area(*area)
sdfh_width = masters["sdfh"].getWidth()
with open(args.slice_sites) as file:
    for site in csv.DictReader(file, delimiter="\t"):
        x = round(float(site["site_x"]) * dbu)
        y = round(float(site["site_y"]) * dbu)
        area = (x, y, x + sdfh_width, y + row_height)
        forbidden.append(area)
        block_area(*area)

# one cell of each kind first, widest first, so that every kind sits near the point
cluster_cells = []
for row in table:
    for number in range(1, int(row["count"]) + 1):
        cluster_cells.append((row["kind"], number, masters[row["kind"]]))
cluster_cells.sort(key=lambda cell: (cell[1], -cell[2].getWidth()))
cluster_sites = sum(cell[2].getWidth() for cell in cluster_cells) // site_width

# grid lines spread evenly, the outer ones within half a pitch of the core edge
pitch = round(args.pitch * dbu)
width = core.xMax() - core.xMin()
height = core.yMax() - core.yMin()
columns = math.ceil(width / pitch)
grid_rows = math.ceil(height / pitch)
x_first = core.xMin() + (width - (columns - 1) * pitch) // 2
y_first = core.yMin() + (height - (grid_rows - 1) * pitch) // 2

# free sites in a box, from a summed table
summed = numpy.zeros((len(row_ys) + 1, site_count + 1), dtype=numpy.int64)
summed[1:, 1:] = free.cumsum(0).cumsum(1)
box_half = round(args.box * dbu)


def box_range(x, y):
    first_row = int(numpy.searchsorted(row_ys, y - box_half))
    last_row = int(numpy.searchsorted(row_ys, y + box_half - row_height, side="right"))
    first_site = max(0, -(-(x - box_half - core.xMin()) // site_width))
    last_site = min(site_count, (x + box_half - core.xMin()) // site_width)
    return first_row, last_row, first_site, last_site


def room(x, y):
    first_row, last_row, first_site, last_site = box_range(x, y)
    if last_row <= first_row or last_site <= first_site:
        return 0
    return (summed[last_row, last_site] - summed[first_row, last_site]
            - summed[last_row, first_site] + summed[first_row, first_site])


def inside(x, y, area):
    return area[0] <= x < area[2] and area[1] <= y < area[3]


def place_cell(master, x, y, free):
    sites = master.getWidth() // site_width
    first_row, last_row, first_site, last_site = box_range(x, y)
    best = None
    for row in range(first_row, last_row):
        segment = free[row, first_site:last_site]
        if len(segment) < sites:
            continue
        window = numpy.convolve(segment.astype(numpy.int32), numpy.ones(sites, dtype=numpy.int32), "valid")
        starts = numpy.nonzero(window == sites)[0]
        if len(starts) == 0:
            continue
        centres = core.xMin() + (first_site + starts) * site_width + master.getWidth() // 2
        costs = numpy.abs(centres - x) + abs(row_ys[row] + row_height // 2 - y)
        choice = int(numpy.argmin(costs))
        if best is None or costs[choice] < best[0]:
            best = (int(costs[choice]), row, first_site + int(starts[choice]))
    if best is None:
        return None
    _, row, site = best
    free[row, site:site + sites] = False
    return core.xMin() + site * site_width, int(row_ys[row]), orient[row]


def place_cluster(x, y, free):
    places = []
    for kind, number, master in cluster_cells:
        place = place_cell(master, x, y, free)
        if place is None:
            return None
        places.append(place)
    return places


def usable(x, y):
    if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
        return False
    if any(inside(x, y, area) for area in forbidden):
        return False
    return room(x, y) >= 2 * cluster_sites and place_cluster(x, y, free.copy()) is not None


# a point in the keep-out, under an SRAM or its halo, on a slice site or
# without room moves to the nearest usable point, on a lattice of one row
def cluster_point(x, y):
    if usable(x, y):
        return x, y
    step = row_height
    for distance in range(1, 200):
        candidates = []
        for dx in range(-distance, distance + 1):
            rest = distance - abs(dx)
            for dy in sorted({-rest, rest}):
                candidates.append((x + dx * step, y + dy * step))
        for candidate in sorted(candidates, key=lambda point: (abs(point[1] - y), point)):
            if usable(*candidate):
                return candidate
    sys.exit(f"plan: no room for a cluster near ({x / dbu:.3f}, {y / dbu:.3f})")


clusters = []
spares = []
for grid_row in range(grid_rows):
    for column in range(columns):
        grid_x = x_first + column * pitch
        grid_y = y_first + grid_row * pitch
        x, y = cluster_point(grid_x, grid_y)
        name = f"spare_r{grid_row:02d}_c{column:02d}"
        clusters.append((name, grid_x, grid_y, x, y))
        places = place_cluster(x, y, free)
        for (kind, number, master), place in zip(cluster_cells, places):
            spares.append((f"{name}_{kind}_{number}", kind, master.getName(), name, *place))
        summed[1:, 1:] = free.cumsum(0).cumsum(1)

with open(args.clusters, "w") as file:
    file.write("cluster\tgrid_x\tgrid_y\tx\ty\tbox_x0\tbox_y0\tbox_x1\tbox_y1\n")
    for name, grid_x, grid_y, x, y in clusters:
        values = (grid_x, grid_y, x, y, max(core.xMin(), x - box_half), max(core.yMin(), y - box_half),
                  min(core.xMax(), x + box_half), min(core.yMax(), y + box_half))
        file.write(name + "".join(f"\t{value / dbu:.3f}" for value in values) + "\n")
kind_order = {row["kind"]: index for index, row in enumerate(table)}
spares.sort(key=lambda spare: (spare[3], kind_order[spare[1]], spare[0]))
with open(args.spares, "w") as file:
    file.write("instance\tkind\tcell\tcluster\tx\ty\torient\n")
    for instance, kind, cell, cluster, x, y, row_orient in spares:
        file.write(f"{instance}\t{kind}\t{cell}\t{cluster}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{row_orient}\n")

moved = sum(1 for cluster in clusters if cluster[1:3] != cluster[3:5])
area = sum(masters[spare[1]].getWidth() * row_height for spare in spares) / dbu / dbu
print(f"plan: {len(clusters)} clusters on a {columns} x {grid_rows} grid of {args.pitch} um, {moved} moved, "
      f"{len(spares)} spares, {area:.1f} um2")
