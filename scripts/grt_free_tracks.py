# Free global-route tracks of a top database, by region
#
# Run with: DB=build/transit_engine/results/asap7/transit_engine/c58/5_1_grt-failed.odb \
#   openroad -python -no_splash -exit scripts/grt_free_tracks.py
#
# Reads the global router's grid that the database holds after a global route (also after one that
# stopped on overflow: 5_1_grt-failed.odb) and prints, for each slice column, the free tracks a gcell
# (capacity less usage, where usage includes the tracks that blockages and derates took away) of the
# horizontal layers M2, M4 and M6 and of the vertical layers M3, M5 and M7: in the strip under the
# south slice, in the band between the rows and over the south slice (M7 only), as a mean and as the
# share of gcells with at most 6 free. Then the gcells whose usage, blockages counted, exceeds their
# capacity (edges of blocked areas, not the router's overflow). It is a
# report, not a check: it prints figures and fails only when it cannot read them.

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
    sys.exit("grt_free_tracks: the database holds no global-route grid")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
step = xs[1] - xs[0]
um = block.getDbUnitsPerMicron()
layers = {name: block.getDataBase().getTech().findLayer(name) for name in ("M2", "M3", "M4", "M5", "M6", "M7")}
if any(layer is None for layer in layers.values()):
    sys.exit("grt_free_tracks: a routing layer is missing")
horizontal = ("M2", "M4", "M6")
vertical = ("M3", "M5", "M7")

slices = []
for inst in block.getInsts():
    if inst.getMaster().getName() == "transit_slice":
        box = inst.getBBox()
        slices.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
if len(slices) != 8:
    sys.exit(f"grt_free_tracks: found {len(slices)} slices, expected 8")
south_y = min(s[1] for s in slices)
south = sorted(s for s in slices if s[1] == south_y)
north_y = min(s[1] for s in slices if s[1] != south_y)
print(f"grt_free_tracks: {os.path.basename(os.environ['DB'])}, gcells {len(xs)} x {len(ys)} of {step / um:.2f} um")


def span(low, high, coords):
    return [k for k, v in enumerate(coords) if low <= v and v + step <= high]


def free(names, a, b):
    return sum(grid.getCapacity(layers[n], a, b) - grid.getUsage(layers[n], a, b) for n in names)


def summary(label, names, cols, rows):
    values = [free(names, a, b) for a in cols for b in rows]
    if not values:
        sys.exit(f"grt_free_tracks: {label} holds no gcell")
    tight = sum(v <= 6 for v in values)
    return f"{label} {sum(values) / len(values):5.1f} free, {100.0 * tight / len(values):5.1f}% at 6 or less"


print("column (south slice)        | strip, horizontal            | strip, vertical              |"
      " band, horizontal             | over the slice, M7")
for x1, y1, x2, y2, name in south:
    cols = span(x1, x2, xs)
    strip = span(0, y1, ys)
    band = span(y2, north_y, ys)
    over = span(y1 + 2 * um, y2 - 2 * um, ys)
    print(f"{name} x {x1 / um:6.1f} to {x2 / um:6.1f} | "
          + " | ".join([summary("", horizontal, cols, strip), summary("", vertical, cols, strip),
                        summary("", horizontal, cols, band), summary("", ("M7",), cols, over)]))

over_cells = []
for a in range(len(xs)):
    for b in range(len(ys)):
        for name, layer in layers.items():
            if grid.getUsage(layer, a, b) > grid.getCapacity(layer, a, b):
                over_cells.append((name, xs[a] / um, ys[b] / um))
print(f"gcells whose usage with blockages exceeds their capacity: {len(over_cells)}")
for name, x, y in over_cells[:20]:
    print(f"  {name} at ({x:.2f}, {y:.2f}) um")
