# Global-route fullness of one region, read from a globally routed top database
#
# Run with: DB=build/transit_engine/results/asap7/transit_engine/base/5_1_grt.odb \
#   BAND="320 20 400 40" openroad -python -no_splash -exit scripts/grt_band.py
#
# For the gcells that lie wholly inside BAND (x1 y1 x2 y2 in um), each routing layer's mean
# capacity in tracks, mean usage (the routed demand plus the tracks that blockages and the layer
# adjustments take away) and the number of gcells whose usage reaches their capacity. A report,
# not a check: it fails only when it cannot read the grid or the region holds no gcell.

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
    sys.exit("grt_band: the database holds no global-route grid")
try:
    x1, y1, x2, y2 = (float(v) for v in os.environ["BAND"].split())
except (KeyError, ValueError):
    sys.exit("grt_band: BAND must give x1 y1 x2 y2 in um")
um = block.getDbUnitsPerMicron()
xs = list(grid.getGridX())
ys = list(grid.getGridY())
step = xs[1] - xs[0]
cols = [k for k, x in enumerate(xs) if x1 * um <= x and x + step <= x2 * um]
rows = [k for k, y in enumerate(ys) if y1 * um <= y and y + step <= y2 * um]
if not cols or not rows:
    sys.exit("grt_band: the region holds no gcell")
print(f"grt_band: {os.path.basename(os.path.dirname(os.environ['DB']))}, ({x1} {y1}) to ({x2} {y2}) um, "
      f"{len(cols)} x {len(rows)} gcells")
db_tech = block.getDataBase().getTech()
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    layer = db_tech.findLayer(name)
    if layer is None:
        sys.exit(f"grt_band: no layer {name}")
    cap = use = full = 0
    for a in cols:
        for b in rows:
            c, u = grid.getCapacity(layer, a, b), grid.getUsage(layer, a, b)
            cap += c
            use += u
            full += u >= c
    n = len(cols) * len(rows)
    print(f"  {name}: mean capacity {cap / n:.2f} tracks, usage {use / n:.2f}, full {full} of {n}")
