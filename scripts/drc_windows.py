# Windows that a drc draw of signoff covered, read from the window files it leaves
#
# Run with: $PYTHON_EXE scripts/drc_windows.py build/signoff/NAME/drc [more folders]
#
# The drc check runs the deck on a sample of windows and leaves one GDS file a window, which holds
# the whole layout; the report does not list the windows. The flat shapes of each file's top cell
# are the window's own, so the median lower-left corner of its small flat shape groups (each layer's
# shapes under 20 um across) gives the window's lower-left corner, up to a few microns inside it.
# For each folder this prints the number of windows and their corners (um, rounded to 0.1), and at
# the end the number of distinct corners over all folders. It is a report, not a check, and fails
# only when a folder holds no window or a window has no flat shape.

import glob
import re
import statistics
import sys

import klayout.db as db

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py FOLDER [FOLDER ...]")
seen = set()
for folder in sys.argv[1:]:
    files = sorted(glob.glob(folder + "/window*.gds"), key=lambda p: int(re.findall(r"window(\d+)\.gds$", p)[0]))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    corners = []
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        lefts, bottoms = [], []
        for index in layout.layer_indexes():
            box = db.Box()
            count = 0
            for shape in top.shapes(index).each():
                box += shape.bbox()
                count += 1
            if count and box.width() * layout.dbu < 20 and box.height() * layout.dbu < 20:
                lefts.append(box.left * layout.dbu)
                bottoms.append(box.bottom * layout.dbu)
        if not lefts:
            sys.exit(f"drc_windows: {name} has no flat shapes to place it by")
        corners.append((round(statistics.median(lefts), 1), round(statistics.median(bottoms), 1)))
    seen.update(corners)
    print(f"{folder}: {len(corners)} windows")
    print(" ".join(f"({x:.1f}, {y:.1f})" for x, y in corners))
print(f"distinct corners over all folders: {len(seen)}")
