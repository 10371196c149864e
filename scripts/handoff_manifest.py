# ============================================================================
# handoff_manifest.py : hand-off views checked and listed
# ============================================================================
"""Usage: handoff_manifest.py --dir DIR --run NAME --lane-in DIR --top-in DIR

Exits 1 on any fault. The manifest is written in either case, with its status.
"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as kdb

# ============================================================================
# Views
# ============================================================================
LEVELS = ("mre_lane", "mre")
BLOCK = "mre_lane"
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def views(name):
    """(kind, corner or mode, relative path) of one level"""
    rows = [("gds", "-", f"{name}/{name}.gds"),
            ("lef", "-", f"{name}/{name}.lef")]
    for corner, process in CORNERS:
        rows.append(("liberty", process, f"{name}/{name}_{corner}.lib"))
    rows.append(("verilog", "logical", f"{name}/{name}.v"))
    rows.append(("verilog", "physical", f"{name}/{name}_physical.v"))
    rows.append(("spef", "SS+TT+FF", f"{name}/{name}.spef"))
    for mode in MODES:
        rows.append(("sdc", mode, f"{name}/{name}.{mode}.sdc"))
    return rows


# ============================================================================
# Helpers
# ============================================================================
def markers(name, kind, corner):
    """Lines that a whole view of its kind holds"""
    return {
        "lef":     [rf"^MACRO {name}$", rf"^END {name}$", r"^END LIBRARY"],
        "liberty": [rf"^library \({name}_\w+\)", rf'^\s*cell \("{name}"\)', r"^}\s*$"],
        "verilog": [rf"^module {name} ", r"^endmodule"],
        "spef":    [rf'^\*DESIGN "{name}"', r"^\*D_NET "],
        "sdc":     [rf"^current_design {name}$", r"^create_clock "],
    }.get(kind, [])


# Ports that mode func holds at 0 at each level, and the settings that the
# constraints make only under the flow's SCAN_FREE switch. A func view must
# hold the first and carry none of the second.
FUNC_CASES = {"mre_lane": ("scan_en",), "mre": ("test_mode", "scan_en")}
FLOW_ONLY = ((r"^set_max_fanout ", "a maximum fanout"),
             (r"^set_false_path\b.*-from \[get_ports \{test_mode\}\]", "a false path from test_mode"),
             (r"^set_input_delay -\d[\d.]*\b.*\s-min\b", "a negative minimum input delay"))
# Sessions whose logs must say that they read the constraints in sign-off form
FORM_LINE = "handoff: constraints read in sign-off form, SCAN_FREE unset"
FORM_SESSIONS = [f"liberty_{corner}" for corner, _ in CORNERS] + [f"sdc_{mode}" for mode in MODES]


def check_func_sdc(text, relative, name, faults):
    """Mode func constraints as sign-off reads them"""
    text = re.sub(r"\\\n\s*", " ", text)
    for port in FUNC_CASES[name]:
        if not re.search(rf"^set_case_analysis 0 \[get_ports \{{{port}\}}\]", text, re.M):
            faults.append(f"{relative} does not hold {port} at 0")
    for pattern, what in FLOW_ONLY:
        count = len(re.findall(pattern, text, re.M))
        if count:
            faults.append(f"{relative} carries {what}, which only the flow sets ({count} line{'' if count == 1 else 's'})")


def check_form_logs(folder, name, faults):
    """Each session that read constraints did so in sign-off form"""
    for session in FORM_SESSIONS:
        path = os.path.join(folder, "logs", f"{name}_{session}.log")
        if not os.path.isfile(path):
            faults.append(f"logs/{name}_{session}.log is missing")
            continue
        with open(path, errors="replace") as handle:
            if FORM_LINE not in handle.read():
                faults.append(f"logs/{name}_{session}.log does not say that the constraints were read in sign-off form")


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_line(folder):
    database = os.path.join(os.path.abspath(folder), "6_final.odb")
    if not os.path.isfile(database):
        return f"{database} (missing)"
    return f"{database} ({os.path.getsize(database)} bytes, sha256 {sha256(database)})"


def lef_size(path):
    """Outline of the level's macro in um"""
    with open(path) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    return (float(found.group(1)), float(found.group(2))) if found else None


def own_shapes(layout, cell):
    """Shapes of the cell itself, as text, by layer"""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = [shape.to_s() for shape in cell.shapes(index).each()]
        if texts:
            found[f"{info.layer}/{info.datatype}"] = texts
    return found


def placements(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append(f"{instance.cell.name} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    return sorted(found)


def compare_block(block, merged, name):
    """Cells of the block's own stream against those merged into a level.
    Returns the cells that differ and those whose shapes are repeated."""
    different, repeated = [], []
    for cell in block.each_cell():
        other = merged.cell(cell.name)
        if other is None:
            different.append(cell.name)
            continue
        mine, theirs = own_shapes(block, cell), own_shapes(merged, other)
        layers = set(mine) | set(theirs)
        if any(set(mine.get(layer, [])) != set(theirs.get(layer, [])) for layer in layers) or \
                placements(cell) != placements(other):
            different.append(cell.name)
        elif any(len(theirs.get(layer, [])) != len(mine.get(layer, [])) for layer in layers):
            repeated.append(cell.name)
    return different, repeated


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())


# ============================================================================
# GDS checks
# ============================================================================
def check_gds(folder, name, faults, notes, block):
    path = os.path.join(folder, name, f"{name}.gds")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        faults.append(f"{name}/{name}.gds: top cells {tops}, not {name}")
        return layout
    top = layout.cell(name)
    box = top.dbbox()
    lef = os.path.join(folder, name, f"{name}.lef")
    size = lef_size(lef) if os.path.isfile(lef) and os.path.getsize(lef) else None
    if size and (abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01):
        faults.append(f"{name}/{name}.gds: extent {box.width():.3f} x {box.height():.3f} um, "
                      f"LEF outline {size[0]:.3f} x {size[1]:.3f} um")
    elif size:
        notes.append(f"{name}/{name}.gds: extent {box.width():.3f} x {box.height():.3f} um, as the LEF outline")
    hollow = empty_cells(layout)
    memories = [cell for cell in hollow if cell.startswith("fake")]
    others = [cell for cell in hollow if not cell.startswith("fake")]
    if memories:
        notes.append(f"{name}/{name}.gds: memory cells without shapes (abstract views only): "
                     + ", ".join(memories))
    for cell in others:
        faults.append(f"{name}/{name}.gds: cell {cell} has no shapes")
    if name == BLOCK:
        return layout

    # The lanes as merged into the top
    lane = layout.cell(BLOCK)
    if lane is None:
        faults.append(f"{name}/{name}.gds: no cell {BLOCK}")
        return layout
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == BLOCK)
    notes.append(f"{name}/{name}.gds: cell {BLOCK} placed {placed} times")
    if block is None or BLOCK in others:
        return layout
    different, repeated = compare_block(block, layout, name)
    if different:
        faults.append(f"{name}/{name}.gds: cell {BLOCK} differs from {BLOCK}/{BLOCK}.gds in "
                      f"{len(different)} cells ({', '.join(different[:5])})")
    else:
        notes.append(f"{name}/{name}.gds: the {block.cells()} cells of {BLOCK}/{BLOCK}.gds, {BLOCK} among them, "
                     f"have the same shapes and placements here")
    if repeated:
        notes.append(f"{name}/{name}.gds: {len(repeated)} of those cells hold each shape more than once "
                     f"(standard cells read from both the kit and {BLOCK}/{BLOCK}.gds)")
    return layout


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--lane-in", required=True)
    parser.add_argument("--top-in", required=True)
    options = parser.parse_args()
    folder = os.path.abspath(options.dir)
    faults, notes, rows = [], [], []

    # Presence and size
    for name in LEVELS:
        for kind, corner, relative in views(name):
            path = os.path.join(folder, relative)
            if not os.path.isfile(path):
                faults.append(f"{relative} is missing")
                rows.append((name, kind, corner, relative, "-", "-"))
            elif os.path.getsize(path) == 0:
                faults.append(f"{relative} is empty")
                rows.append((name, kind, corner, relative, "0", "-"))
            else:
                rows.append((name, kind, corner, relative, str(os.path.getsize(path)), sha256(path)))
                with open(path, errors="replace") as handle:
                    text = handle.read() if kind != "gds" else ""
                for marker in markers(name, kind, corner):
                    if not re.search(marker, text, re.M):
                        faults.append(f"{relative} has no line matching {marker}")
                if kind == "sdc" and corner == "func":
                    check_func_sdc(text, relative, name, faults)
        check_form_logs(folder, name, faults)

    # Streams written after their databases
    for name, source in ((BLOCK, options.lane_in), ("mre", options.top_in)):
        database, stream = (os.path.join(source, f"6_final.{kind}") for kind in ("odb", "gds"))
        if not os.path.isfile(database) or not os.path.isfile(stream):
            faults.append(f"{source}: 6_final.odb or 6_final.gds is missing")
        elif os.path.getmtime(stream) < os.path.getmtime(database):
            faults.append(f"{name}/{name}.gds: 6_final.gds is older than 6_final.odb")

    # Layout streams
    block = None
    for name in LEVELS:
        if os.path.isfile(os.path.join(folder, name, f"{name}.gds")) and \
                os.path.getsize(os.path.join(folder, name, f"{name}.gds")):
            try:
                layout = check_gds(folder, name, faults, notes, block)
                block = layout if name == BLOCK else block
            except RuntimeError as error:
                faults.append(f"{name}/{name}.gds: unreadable ({error})")

    # Source
    commit = git("rev-parse", "HEAD").strip()
    started = os.path.join(folder, "started.txt")
    if os.path.isfile(started):
        with open(started) as handle:
            first = handle.read().strip()
        if first != commit:
            commit = f"{first} at the start, {commit} at the end"
    status = git("status", "--porcelain").splitlines()
    changed = sum(1 for line in status if not line.startswith("??"))
    untracked = sum(1 for line in status if line.startswith("??"))
    dirty = "yes" if status else "no"

    verdict = "FAIL" if faults else "PASS"
    lines = [
        "# ============================================================================",
        "# manifest.txt : hand-off views of mre_lane and mre",
        "# ============================================================================",
        "# Written by scripts/handoff_manifest.py (make handoff)",
        "",
        f"run        {options.run}",
        f"written    {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
        f"commit     {commit}",
        f"dirty      {dirty} ({changed} changed, {untracked} untracked)",
        f"lane from  {source_line(options.lane_in)}",
        f"top from   {source_line(options.top_in)}",
        f"status     {verdict}",
        "",
        "# level     view     corner    bytes       sha256                                                            path",
    ]
    for name, kind, corner, relative, size, digest in rows:
        lines.append(f"{name:<10} {kind:<8} {corner:<9} {size:>11} {digest:<65} {relative}")
    lines += [
        "",
        "# Notes",
        "Liberty views come from the func mode constraints without set_driving_cell, one corner a session,",
        "with the extracted parasitics of the final layout and clocks propagated. SS, TT and FF are the",
        "kit's slow, typical and fast standard-cell libraries.",
        "The memories (fakeram_256x64, fakeregfile_128x64) have a typical view only, which serves every",
        "corner with a 10% derate. Paths through the memories are estimates.",
        "The top's lanes are timed by this hand-off's mre_lane views.",
        "ASAP7 has one extraction rule set, which serves the slow and fast corners, so one SPEF a level.",
        "The logical netlist leaves out physical-only cells (fill, taps, decaps, endcaps, antenna cells",
        "and any cell whose pins are all supplies). Tie cells stay. The physical netlist keeps every cell",
        "with its supply pins.",
        "Mode SDCs are the committed constraints as read on the final layout, reference pins chosen at SS,",
        "in the form that sign-off reads: in mode func, scan_en (and test_mode at the top) held at 0.",
        "Every Liberty and SDC view is read from the constraints in that form.",
        "The GDS views are the flow's final streams of the same databases, copied and checked.",
    ]
    lines += notes
    lines += ["", "# Faults"] + [f"FAIL: {fault}" for fault in faults] + (["none"] if not faults else [])
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"handoff_manifest: FAIL: {fault}")
    print(f"handoff_manifest: {verdict}: {len(rows)} views, {len(faults)} faults, "
          f"{os.path.join(folder, 'manifest.txt')}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
