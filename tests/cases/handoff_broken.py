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
    for level in ("mre_lane", "mre", "logs"):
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

# Func constraints in the flow's form: test mode and scan enable free, a
# fanout limit, a false path from test mode, a negative minimum input delay
# at the lane, and a session log without the sign-off form line
root = linked("flow_constraints")
path = os.path.join(root, "mre", "mre.func.sdc")
os.remove(path)
with open(os.path.join(source, "mre", "mre.func.sdc")) as whole, open(path, "w") as changed:
    for line in whole:
        if not line.startswith("set_case_analysis 0 [get_ports {test_mode}]") and \
                not line.startswith("set_case_analysis 0 [get_ports {scan_en}]"):
            changed.write(line)
    changed.write("set_false_path\\\n    -from [get_ports {test_mode}]\n")
    changed.write("set_max_fanout 16.0000 [current_design]\n")
path = os.path.join(root, "mre_lane", "mre_lane.func.sdc")
os.remove(path)
with open(os.path.join(source, "mre_lane", "mre_lane.func.sdc")) as whole, open(path, "w") as changed:
    for line in whole:
        if line.startswith("set_input_delay 0.0000 ") and " -min " in line:
            line = line.replace("set_input_delay 0.0000 ", "set_input_delay -25.0000 ", 1)
        changed.write(line)
path = os.path.join(root, "logs", "mre_liberty_fast.log")
os.remove(path)
with open(os.path.join(source, "logs", "mre_liberty_fast.log")) as whole, open(path, "w") as changed:
    for line in whole:
        if not line.startswith("handoff: constraints read in sign-off form"):
            changed.write(line)
