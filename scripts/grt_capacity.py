# Global-route capacity over the slices, read from a globally routed top database
#
# Run with: DB=build/transit_engine/results/asap7/transit_engine/base/5_1_grt.odb \
#   openroad -python -no_splash -exit scripts/grt_capacity.py
#
# The global router stores its grid in the database after routing: for each layer and gcell a
# capacity (tracks before blockages and adjustments) and a usage (routed demand plus the tracks
# that blockages and adjustments took away). This report prints, for a south slice, the channel
# between the rows, the strip along the south edge and a north slice, each layer's mean capacity
# and usage and the gcells that are full; then, for each south slice, the M7 tracks left free on
# horizontal cuts across it with their spread over the gcell columns; the M7 guides that cross the
# middle of each south slice; and how many of the north slices' request nets have an M7 guide over
# a south slice. It is a report, not a check: it prints figures and fails only when it cannot read
# them.

import collections
import os
import sys

import odb  # noqa: F401  (loads the database bindings)
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("grt_capacity: the database holds no global-route grid")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
layers = {name: block.getDataBase().getTech().findLayer(name) for name in ("M2", "M3", "M4", "M5", "M6", "M7", "M8")}
if any(layer is None for layer in layers.values()):
    sys.exit("grt_capacity: a routing layer is missing")
step = xs[1] - xs[0]
um = block.getDbUnitsPerMicron()

slices = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "transit_slice":
        box = inst.getBBox()
        slices[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if len(slices) != 8:
    sys.exit(f"grt_capacity: found {len(slices)} slices, expected 8")
south = {name: box for name, box in slices.items() if box[1] == min(b[1] for b in slices.values())}
north = {name: box for name, box in slices.items() if name not in south}
print(f"grt_capacity: {os.path.basename(os.environ['DB'])}, gcells {len(xs)} x {len(ys)} of {step / um:.2f} um")


def columns(x1, x2):
    return [k for k, x in enumerate(xs) if x1 <= x and x + step <= x2]


def rows(y1, y2):
    return [k for k, y in enumerate(ys) if y1 <= y and y + step <= y2]


def report_region(label, x1, y1, x2, y2):
    cols, rws = columns(x1, x2), rows(y1, y2)
    if not cols or not rws:
        sys.exit(f"grt_capacity: region {label} holds no gcell")
    print(f"{label}: {len(cols)} x {len(rws)} gcells")
    for name, layer in layers.items():
        cap = use = full = 0
        for a in cols:
            for b in rws:
                c, u = grid.getCapacity(layer, a, b), grid.getUsage(layer, a, b)
                cap += c
                use += u
                full += u >= c
        n = len(cols) * len(rws)
        print(f"  {name}: mean capacity {cap / n:.2f} tracks, usage {use / n:.2f}, full {full} of {n}")


# Regions: the second south slice from the west, the channel above it, the strip below it and the
# north slice above it, each 10 um inside the slice's west and east edges
first_south = sorted(south.values())[1]
first_north = min((box for box in north.values() if box[0] == first_south[0]), default=None)
if first_north is None:
    sys.exit("grt_capacity: no north slice above the second south slice")
x1, x2 = first_south[0] + 10 * um, first_south[2] - 10 * um
report_region("over a south slice", x1, first_south[1] + 10 * um, x2, first_south[3] - 10 * um)
report_region("channel between the rows", x1, first_south[3], x2, first_north[1])
report_region("strip along the south edge", x1, 2 * um, x2, first_south[1] - 2 * um)
report_region("over a north slice", x1, first_north[1] + 10 * um, x2, first_north[3] - 10 * um)

# M7 tracks left free on cuts across each south slice, and the gcell columns that the grid's M7
# straps cover for most of their width
m7 = layers["M7"]
straps = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def strap_columns(cols, y):
    covered = 0
    for a in cols:
        width = sum(max(0, min(xs[a] + step, b[2]) - max(xs[a], b[0])) for b in straps if b[1] <= y < b[3])
        covered += width >= 2 * step // 3
    return covered


for name, (sx1, sy1, sx2, sy2) in sorted(south.items()):
    cols = columns(sx1, sx2)
    for fraction in (0.1, 0.5, 0.9):
        y = sy1 + fraction * (sy2 - sy1)
        j = max(k for k, v in enumerate(ys) if v <= y)
        cap = sum(grid.getCapacity(m7, a, j) for a in cols)
        use = sum(grid.getUsage(m7, a, j) for a in cols)
        spread = collections.Counter(int(grid.getCapacity(m7, a, j) - grid.getUsage(m7, a, j)) for a in cols)
        print(f"{name} at y = {y / um:.1f} um: M7 capacity {cap:.0f}, usage {use:.0f}, free {cap - use:.0f};"
              f" columns by free tracks {sorted(spread.items())}; {strap_columns(cols, y)} of {len(cols)}"
              f" columns under a grid strap")

# Nets whose M7 guides cross the middle of each south slice
crossings = collections.Counter()
for net in block.getNets():
    for guide in net.getGuides():
        if guide.getLayer().getName() != "M7":
            continue
        box = guide.getBox()
        for name, (sx1, sy1, sx2, sy2) in south.items():
            middle = (sy1 + sy2) // 2
            if box.yMin() <= middle < box.yMax() and box.xMin() < sx2 and box.xMax() > sx1:
                crossings[name] += 1
for name in sorted(south):
    print(f"{name}: {crossings[name]} M7 guides cross its middle")

# Request nets of the north slices with an M7 guide over a south slice
nets = {}
for name in north:
    for iterm in block.findInst(name).getITerms():
        if iterm.getMTerm().getName().startswith("req_") and iterm.getNet() is not None:
            nets[iterm.getNet().getName()] = iterm.getNet()
over = 0
for net in nets.values():
    for guide in net.getGuides():
        box = guide.getBox()
        if guide.getLayer().getName() == "M7" and any(
                box.xMin() < b[2] and box.xMax() > b[0] and box.yMin() < b[3] and box.yMax() > b[1]
                for b in south.values()):
            over += 1
            break
if not nets:
    sys.exit("grt_capacity: no request net of a north slice found")
print(f"north request nets: {len(nets)}, with an M7 guide over a south slice {over}, without {len(nets) - over}")
