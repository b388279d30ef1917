# ============================================================================
# check_gds.py : hand-off GDS read back, empty notch
# ============================================================================

import os
import re
import sys

import klayout.db as db

gds = os.environ["GDS"]
abstract = os.environ["ABSTRACT"]
failures = 0


def verdict(ok, text):
    global failures
    print("gds: %s: %s" % ("pass" if ok else "FAIL", text))
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# Outline from the abstract
# ----------------------------------------------------------------------------
# The L is the OVERLAP polygon of the abstract, which the abstract check has
# compared with the database.
with open(abstract) as file:
    lef = file.read()
match = re.search(r"LAYER OVERLAP ;\s*POLYGON ([-0-9. ]+) ;", lef)
if not match:
    sys.exit("gds: FAIL: no OVERLAP polygon in %s" % abstract)
values = [float(value) for value in match.group(1).split()]

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
verdict(len(tops) == 1 and tops[0].name == "ipm", "top cells %s" % ", ".join(cell.name for cell in tops))
if len(tops) != 1:
    sys.exit(1)
top = tops[0]

points = [db.Point(round(values[i] / layout.dbu), round(values[i + 1] / layout.dbu)) for i in range(0, len(values), 2)]
outline = db.Region(db.Polygon(points))
box = outline.bbox()
notch = db.Region(box) - outline

# ----------------------------------------------------------------------------
# Extent and notch
# ----------------------------------------------------------------------------
extent = top.bbox()
verdict(box.contains(extent.p1) and box.contains(extent.p2),
        "layout extent %s within the box %s (um)" % (extent.to_dtype(layout.dbu), box.to_dtype(layout.dbu)))

# Shapes may touch the notch's edges, where the sample pins are, but none
# may reach into it.
inside = notch.sized(-1)
intruding = 0
for index in layout.layer_indexes():
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, inside.bbox()))
    overlap = shapes & inside
    if not overlap.is_empty():
        info = layout.get_info(index)
        print("gds: %d shapes on %d/%d reach into the notch" % (overlap.count(), info.layer, info.datatype))
        intruding += 1
verdict(intruding == 0, "%d of %d layers reach into the notch of %.0f um2" % (
    intruding, len(layout.layer_indexes()), notch.area() * layout.dbu * layout.dbu))

if failures:
    print("gds: %d failures" % failures)
    sys.exit(1)
print("gds: %s reads with one top cell and an empty notch" % gds)
