#!/usr/bin/env python3
# ============================================================================
# bench_figures.py : latency and rate tables from bench logs
# ============================================================================
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "model", "mre_model.sv")
LANES = 4
USAGE = "usage: bench_figures.py NAME=FOLDER ..., each FOLDER the --out of a signoff bench or gatesim run"
STARTS = ["seed1", "seed2", "seed3", "ones"]
NETLISTS = [("synth", "synthesized"), ("final", "final")]

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
MEASURED = re.compile(r"^INFO (\d+) first copies measured on idle engine")
CHECKED = re.compile(r"^INFO \d+ cycles, \d+ packets admitted, copies checked per lane((?: \d+)+)\s*$")
MISMATCH = re.compile(r"lane (\d+) packet \d+: first-copy latency (\d+) cycles, model (\d+)")
LATENCY = re.compile(r"^LATENCY lane=(\d+) header_bytes=(\d+) cycles=(\d+) model=(\d+) packet=\d+\s*$")
HEADER = re.compile(r"function int header_length\(segment_t segment\);\s*"
                    r"return (\d+) \+ \(segment\.vlan \? (\d+) : 0\) \+ \(segment\.two_carriers \? (\d+) : 0\);")


class Missing(Exception):
    pass


# ============================================================================
# Log reading
# ============================================================================
# Latency and the four header lengths of the model
def model_figures():
    if not os.path.isfile(MODEL):
        raise Missing(f"{MODEL}: not found")
    with open(MODEL) as handle:
        text = handle.read()
    found = re.search(r"FIRST_COPY_LATENCY\s*=\s*(\d+)", text)
    if not found:
        raise Missing(f"{MODEL}: no FIRST_COPY_LATENCY")
    latency = int(found.group(1))
    found = HEADER.search(text)
    if not found:
        raise Missing(f"{MODEL}: no header_length of the expected form")
    base, vlan, carrier = (int(value) for value in found.groups())
    lengths = sorted({base, base + vlan, base + carrier, base + vlan + carrier})
    return latency, lengths


def read_log(path, figure, lengths):
    if not os.path.isfile(path):
        raise Missing(f"{path}: not found")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    result = {"figures": {}, "measured": None, "lanes": None, "mismatches": [], "copies": [],
              "verdict": "no verdict"}
    for line in lines:
        if line.startswith("LATENCY"):
            match = LATENCY.match(line)
            if not match:
                raise Missing(f"{path}: unparsed line '{line}'")
            result["copies"].append(tuple(int(value) for value in match.groups()))
        match = FIGURE.match(line)
        if match:
            result["figures"][match.group(1)] = match.group(2)
        match = MEASURED.match(line)
        if match:
            result["measured"] = int(match.group(1))
        match = CHECKED.match(line)
        if match:
            result["lanes"] = [int(count) for count in match.group(1).split()]
        match = MISMATCH.search(line)
        if match:
            result["mismatches"].append(tuple(int(value) for value in match.groups()))
        if line.startswith("BENCH PASS"):
            result["verdict"] = "pass"
        elif line.startswith("BENCH FAIL"):
            result["verdict"] = "fail"

    if figure not in result["figures"]:
        raise Missing(f"{path}: no FIGURE {figure} line")
    if result["lanes"] is None or len(result["lanes"]) != LANES:
        raise Missing(f"{path}: no copy count for each of the {LANES} lanes")
    if figure == "first_copy_latency":
        if result["measured"] is None:
            raise Missing(f"{path}: no count of first copies measured")
        for lane, count in enumerate(result["lanes"]):
            if count == 0:
                raise Missing(f"{path}: lane {lane} sent no copy")
        check_cells(path, result, lengths)
    return result


# Every lane and header length, one line for each first copy
def check_cells(path, result, lengths):
    if not result["copies"]:
        raise Missing(f"{path}: no LATENCY lines")
    for lane, header, cycles, model in result["copies"]:
        if lane >= LANES or header not in lengths:
            raise Missing(f"{path}: first copy on lane {lane} with {header}-byte header, not a cell of the model")
    for lane in range(LANES):
        for header in lengths:
            if not any(copy[:2] == (lane, header) for copy in result["copies"]):
                raise Missing(f"{path}: no first copy on lane {lane} with {header}-byte header")
    if len(result["copies"]) != result["measured"]:
        raise Missing(f"{path}: {len(result['copies'])} LATENCY lines, {result['measured']} first copies measured")


# Logs of one --out folder, keyed by netlist and start
def read_folder(name, folder, lengths):
    runs = []
    if os.path.isdir(os.path.join(folder, "bench")):
        base = os.path.join(folder, "bench")
        runs.append((name, "RTL", "single",
                     read_log(os.path.join(base, "run.test=latency.log"), "first_copy_latency", lengths),
                     read_log(os.path.join(base, "run.test=workload.log"), "packet_interval", lengths)))
    elif os.path.isdir(os.path.join(folder, "gatesim")):
        for netlist, label in NETLISTS:
            base = os.path.join(folder, "gatesim", netlist)
            for start in STARTS:
                runs.append((name, label, start,
                             read_log(os.path.join(base, f"run.test=latency.{start}.log"), "first_copy_latency",
                                      lengths),
                             read_log(os.path.join(base, f"run.test=workload.{start}.log"), "packet_interval",
                                      lengths)))
    else:
        raise Missing(f"{folder}: neither bench/ nor gatesim/ logs")
    return runs


# ============================================================================
# Tables
# ============================================================================
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print(USAGE, file=sys.stderr)
        return 2
    try:
        expected, lengths = model_figures()
        runs = []
        for argument in arguments:
            name, folder = argument.split("=", 1)
            runs.extend(read_folder(name, folder, lengths))
    except Missing as problem:
        print(f"bench_figures: {problem}", file=sys.stderr)
        return 1

    # Figures, starts with equal results on one row
    rows = []
    for name, netlist, start, latency, workload in runs:
        verdict = "pass" if latency["verdict"] == "pass" and workload["verdict"] == "pass" else "fail"
        lanes = []
        for lane in range(LANES):
            wrong = [cycles for number, cycles, model in latency["mismatches"] if number == lane]
            lanes.append(f"{latency['lanes'][lane]} / {len(wrong)}")
        rows.append([name, netlist, start, latency["figures"]["first_copy_latency"], str(expected),
                     str(latency["measured"]), workload["figures"]["packet_interval"], verdict] + lanes)
    merged = []
    for row in rows:
        if merged and merged[-1][:2] == row[:2] and merged[-1][3:] == row[3:]:
            merged[-1][2] += ", " + row[2]
        else:
            merged.append(list(row))

    print(table(["Run", "Netlist", "Starts", "Latency", "Model", "First copies", "Interval", "Bench"],
                [row[:8] for row in merged]))
    print()
    print(table(["Run", "Netlist", "Starts"] + [f"Lane {lane}" for lane in range(LANES)],
                [row[:3] + row[8:] for row in merged]))

    # First copies in each lane and header length, all starts of a netlist together
    groups = []
    for name, netlist, start, latency, workload in runs:
        if groups and groups[-1][:2] == [name, netlist]:
            groups[-1][2].append(start)
            groups[-1][3].extend(latency["copies"])
        else:
            groups.append([name, netlist, [start], list(latency["copies"])])
    rows = []
    differing = []
    for name, netlist, starts, copies in groups:
        for lane in range(LANES):
            cells = []
            for header in lengths:
                counts = [cycles for number, length, cycles, model in copies if (number, length) == (lane, header)]
                cells.append(f"{len(counts)} / {min(counts)} / {max(counts)}")
                if min(counts) != expected or max(counts) != expected:
                    differing.append(f"{name} {netlist} lane {lane} {header} B")
            rows.append([name, netlist, ", ".join(starts), str(lane), str(expected)] + cells)
        if any(model != expected for number, length, cycles, model in copies):
            differing.append(f"{name} {netlist} model field")
    print()
    print(table(["Run", "Netlist", "Starts", "Lane", "Model"] + [f"{header} B" for header in lengths], rows))

    failed = [f"{name} {netlist} {start}" for name, netlist, start, latency, workload in runs
              if latency["verdict"] != "pass" or workload["verdict"] != "pass" or latency["mismatches"]]
    if failed:
        print(f"bench_figures: runs that did not pass: {', '.join(failed)}", file=sys.stderr)
    if differing:
        print(f"bench_figures: first-copy latency differs from the model in: {', '.join(differing)}", file=sys.stderr)
    return 1 if failed or differing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
