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


class Missing(Exception):
    pass


# ============================================================================
# Log reading
# ============================================================================
def model_latency():
    if not os.path.isfile(MODEL):
        raise Missing(f"{MODEL}: not found")
    with open(MODEL) as handle:
        found = re.search(r"FIRST_COPY_LATENCY\s*=\s*(\d+)", handle.read())
    if not found:
        raise Missing(f"{MODEL}: no FIRST_COPY_LATENCY")
    return int(found.group(1))


def read_log(path, figure):
    if not os.path.isfile(path):
        raise Missing(f"{path}: not found")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    result = {"figures": {}, "measured": None, "lanes": None, "mismatches": [], "verdict": "no verdict"}
    for line in lines:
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
    return result


# Logs of one --out folder, keyed by netlist and start
def read_folder(name, folder):
    runs = []
    if os.path.isdir(os.path.join(folder, "bench")):
        base = os.path.join(folder, "bench")
        runs.append((name, "RTL", "single",
                     read_log(os.path.join(base, "run.test=latency.log"), "first_copy_latency"),
                     read_log(os.path.join(base, "run.test=workload.log"), "packet_interval")))
    elif os.path.isdir(os.path.join(folder, "gatesim")):
        for netlist, label in NETLISTS:
            base = os.path.join(folder, "gatesim", netlist)
            for start in STARTS:
                runs.append((name, label, start,
                             read_log(os.path.join(base, f"run.test=latency.{start}.log"), "first_copy_latency"),
                             read_log(os.path.join(base, f"run.test=workload.{start}.log"), "packet_interval")))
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
        expected = model_latency()
        runs = []
        for argument in arguments:
            name, folder = argument.split("=", 1)
            runs.extend(read_folder(name, folder))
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

    failed = [f"{name} {netlist} {start}" for name, netlist, start, latency, workload in runs
              if latency["verdict"] != "pass" or workload["verdict"] != "pass" or latency["mismatches"]]
    if failed:
        print(f"bench_figures: runs that did not pass: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
