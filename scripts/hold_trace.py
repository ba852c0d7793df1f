#!/usr/bin/env python3
"""Hold-repair cells of one or more stages by class of path, from the tables of flow/hold_trace.tcl."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

REGISTER_OUTPUTS = {"Q", "QN"}


def fail(message):
    print(f"FAIL {message}")
    print("hold trace: FAIL")
    sys.exit(1)


def read_ends(path):
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("endpoint\tscene\t"):
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{path}:{number}: {len(fields)} fields, 9 expected")
        end, scene, before, after, start, start_clock, end_clock, data, requirement = fields
        if scene == "-":
            ends[end] = None
            continue
        try:
            ends[end] = dict(scene=scene, before=float(before), after=None if after == "-" else float(after),
                             start=start, start_clock=start_clock, end_clock=end_clock, data=float(data),
                             requirement=float(requirement))
        except ValueError:
            fail(f"{path}:{number}: unreadable figure")
    return ends


def read_cells(path):
    cells = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if lines == ["none"]:
        return cells
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) < 3 or not re.fullmatch(r"hold\d+", fields[0]):
            fail(f"{path}:{number}: unreadable line")
        cells.append((fields[0], fields[1], fields[2:]))
    if not cells:
        fail(f"{path}: no cells")
    return cells


def unit_of(name):
    first = re.split(r"[./]", name, 1)[0]
    return re.sub(r"_\d+$", "", first)


def pin_of(name):
    return name.rsplit("/", 1)[1] if "/" in name else None


def classify(level, end, figures):
    start = figures["start"]
    clocks = {figures["start_clock"], figures["end_clock"]}
    end_pin = pin_of(end)
    start_pin = pin_of(start)
    start_is_port = start_pin is None
    end_is_port = end_pin is None
    part_start = level == "top" and re.match(r"u_part_\w+/", start) is not None
    part_end = level == "top" and re.match(r"u_part_\w+/", end) is not None
    if end_pin == "SI":
        domain = " (hclk)" if "hclk" in clocks else ""
        if part_start:
            return "scan shift from a partition" + domain
        if start_is_port:
            return "scan shift from an input port" + domain
        if start_pin in REGISTER_OUTPUTS:
            return "scan shift hop within the level" + domain
        return "scan shift, other" + domain
    if "hclk" in clocks:
        return "hclk paths, crossings and ports"
    if part_end:
        if re.search(r"/scan_in\[", end):
            return "scan shift into a partition"
        return "spine to partition"
    if part_start:
        return "partition to spine"
    if end_is_port:
        return "output port"
    if start_is_port:
        return "input port"
    if end_pin not in ("D", "SE", "RESET", "SET"):
        return "memory input"
    return f"inside {unit_of(end)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--margin", type=float, required=True, help="the stage's hold margin, ps")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=TABLE",
                        help="a stage and its endpoint table (the cell table beside it, .cells)")
    args = parser.parse_args()

    totals = defaultdict(lambda: defaultdict(list))
    cell_counts = defaultdict(lambda: defaultdict(int))
    masters = defaultdict(int)
    for stage in args.stage:
        if "=" not in stage:
            fail(f"--stage {stage}: NAME=TABLE expected")
        name, table = stage.split("=", 1)
        ends = read_ends(table)
        cells = read_cells(table + ".cells")
        untimed = [end for end, figures in ends.items() if figures is None]
        for cell, master, cell_ends in cells:
            masters[master] += 1
            missing = [end for end in cell_ends if end not in ends]
            if missing:
                fail(f"{name}: {cell} reaches {missing[0]}, which is not in the endpoint table")
            timed = [end for end in cell_ends if ends[end] is not None]
            if not timed:
                cell_counts[name]["untimed"] += 1
                continue
            worst = min(timed, key=lambda end: ends[end]["before"])
            cell_counts[name][classify(args.level, worst, ends[worst])] += 1
            totals[name].setdefault("_attributed", []).append(worst)
        attributed = set(totals[name].pop("_attributed", []))
        for end in attributed:
            figures = ends[end]
            totals[name][classify(args.level, end, figures)].append(figures)
        print(f"stage {name}: {len(cells)} hold cells, {len(ends)} endpoints behind them "
              f"({len(attributed)} needing them, {len(untimed)} untimed)")

    print()
    header = (f"{'stage':8} {'class':36} {'cells':>6} {'ends':>5} {'<0':>5} {'0..m':>5} "
              f"{'worst':>7} {'median':>7} {'data':>6} {'req':>6}  scenes")
    print(header)
    for name in totals:
        classes = sorted(set(cell_counts[name]) | set(totals[name]), key=lambda c: -cell_counts[name][c])
        for class_name in classes:
            rows = totals[name][class_name]
            if not rows:
                print(f"{name:8} {class_name:36} {cell_counts[name][class_name]:6d} {0:5d}")
                continue
            before = [row["before"] for row in rows]
            missed = sum(1 for value in before if value < 0)
            margin_only = sum(1 for value in before if 0 <= value < args.margin)
            scenes = defaultdict(int)
            for row in rows:
                scenes[row["scene"]] += 1
            scene_text = " ".join(f"{scene}:{count}" for scene, count in sorted(scenes.items()))
            print(f"{name:8} {class_name:36} {cell_counts[name][class_name]:6d} {len(rows):5d} {missed:5d} "
                  f"{margin_only:5d} {min(before):7.1f} {statistics.median(before):7.1f} "
                  f"{statistics.median(row['data'] for row in rows):6.1f} "
                  f"{statistics.median(row['requirement'] for row in rows):6.1f}  {scene_text}")
    print()
    print("cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print("hold trace: done")


if __name__ == "__main__":
    main()
