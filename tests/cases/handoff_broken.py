# ============================================================================
# handoff_broken.py : hand-off folders with one fault each
# ============================================================================
"""Usage: handoff_broken.py HANDOFF_DIR CASES_DIR"""

import os
import sys

import klayout.db as kdb

source, cases = (os.path.abspath(path) for path in sys.argv[1:3])


# ----------------------------------------------------------------------------
# Linked copy of the views
# ----------------------------------------------------------------------------
def linked(case):
    root = os.path.join(cases, case)
    for level in ("mre_lane", "mre"):
        os.makedirs(os.path.join(root, level), exist_ok=True)
        for entry in sorted(os.listdir(os.path.join(source, level))):
            os.symlink(os.path.join(source, level, entry), os.path.join(root, level, entry))
    return root


# Empty Liberty view
root = linked("empty_view")
path = os.path.join(root, "mre_lane", "mre_lane_typical.lib")
os.remove(path)
open(path, "w").close()

# Missing mode constraints
root = linked("missing_view")
os.remove(os.path.join(root, "mre", "mre.shift.sdc"))

# Netlist cut short
root = linked("truncated_view")
path = os.path.join(root, "mre", "mre.v")
os.remove(path)
with open(os.path.join(source, "mre", "mre.v")) as whole, open(path, "w") as part:
    part.write(whole.read(100000))

# Top stream whose lane cell is hollow
root = linked("hollow_lane")
path = os.path.join(root, "mre", "mre.gds")
os.remove(path)
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("mre")
lane = layout.create_cell("mre_lane")
top.shapes(layout.layer(235, 5)).insert(kdb.Box(0, 0, 10000, 10000))
top.insert(kdb.CellInstArray(lane.cell_index(), kdb.Trans()))
layout.write(path)
