#!/usr/bin/env python3
"""Spare cells of each level by kind and cluster, and the distance from every standard cell to
the nearest spare of each kind, from the tables that flow/spare_map.tcl writes."""

import argparse
import math
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAME = re.compile(r"^spare_c(\d+)_(\w+)$")


class Failure(Exception):
    pass


def read_kinds(path):
    """Kinds, cells and counts from the flow's spare_kinds list."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set spare_kinds \{(.*?)\}", text, re.S)
    if not match:
        raise Failure("%s: no spare_kinds list" % path)
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise Failure("%s: spare_kinds is not a list of kind, cell and count" % path)
    kinds = {}
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) < 1:
            raise Failure("%s: kind %s has count %s" % (path, kind, count))
        kinds[kind] = (cell, int(count))
    return kinds


def read_table(path):
    cells = {}
    pins = {}
    core = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, number)
            if line.startswith("#"):
                continue
            if fields[0] == "core" and len(fields) == 2:
                core = fields[1]
            elif fields[0] == "cell" and len(fields) == 7:
                try:
                    cells[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
                except ValueError:
                    raise Failure("%s: unreadable figures" % where)
            elif fields[0] == "pin" and len(fields) == 8:
                pins.setdefault(fields[1], []).append(
                    (fields[2], fields[3], fields[4], fields[5], int(fields[6]), int(fields[7])))
            else:
                raise Failure("%s: unparsed line" % where)
    if core is None or not cells:
        raise Failure("%s: no design or no cells" % path)
    return core, cells, pins


def kind_of(name, kinds):
    """Cluster, kind and copy of a spare's name, or the cluster's tie cell."""
    match = NAME.match(name)
    if not match:
        return None
    cluster, rest = match.groups()
    if rest == "tie":
        return cluster, "tie", 0
    kind, _, copy = rest.rpartition("_")
    if kind not in kinds or not copy.isdigit():
        return None
    return cluster, kind, int(copy)


def check_level(label, path, kinds, reach, low_share, high_share):
    core, cells, pins = read_table(path)
    errors = []
    spares = {}
    logic = []
    logic_area = 0.0
    spare_area = 0.0
    for name, (master, status, x, y, area) in cells.items():
        if name.startswith("spare_"):
            parsed = kind_of(name, kinds)
            if parsed is None:
                errors.append("%s: %s is not named spare_c<cluster>_<kind>_<copy>" % (label, name))
                continue
            cluster, kind, copy = parsed
            expected = "TIELOx1" if kind == "tie" else kinds[kind][0]
            if not master.startswith(expected + "_ASAP7_75t_"):
                errors.append("%s: %s is %s, not %s" % (label, name, master, expected))
            if status not in ("FIRM", "LOCKED"):
                errors.append("%s: %s is %s, not fixed" % (label, name, status))
            spares[name] = (cluster, kind, copy, master, x, y)
            spare_area += area
        elif not master.startswith(PHYSICAL):
            logic.append((x, y))
            logic_area += area
    if not spares:
        raise Failure("%s: no spare cells in %s" % (label, path))

    # ties, open outputs and dont_touch
    free = {}
    for name, (cluster, kind, copy, master, x, y) in spares.items():
        used = False
        for pin, direction, net, driver, loads, dont_touch in pins.get(name, []):
            if not dont_touch:
                errors.append("%s: %s is not dont_touch" % (label, name))
            if direction == "INPUT":
                if net == "-":
                    errors.append("%s: %s/%s is open" % (label, name, pin))
                elif not driver.startswith("TIE"):
                    errors.append("%s: %s/%s is on %s, driven by %s, not a tie cell" % (label, name, pin, net, driver))
            elif direction == "OUTPUT" and kind != "tie" and net != "-" and loads:
                used = True
        if name not in pins:
            errors.append("%s: %s has no pins in the table" % (label, name))
        if kind != "tie" and not used:
            free.setdefault(kind, []).append((cluster, x, y))

    clusters = sorted({entry[0] for entry in spares.values()})
    for kind in kinds:
        if kind not in free:
            errors.append("%s: no free spare of kind %s" % (label, kind))

    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    if not low_share <= share <= high_share:
        errors.append("%s: spares are %.2f%% of the cell area, outside %.1f%% to %.1f%%" % (label, share, low_share, high_share))

    # largest distance from a standard cell to the nearest free spare of each kind
    distances = {}
    for kind, places in sorted(free.items()):
        worst = 0.0
        worst_at = None
        for x, y in logic:
            nearest = min(math.hypot(x - px, y - py) for _, px, py in places)
            if nearest > worst:
                worst = nearest
                worst_at = (x, y)
        distances[kind] = (worst, worst_at)
        if worst > reach:
            errors.append("%s: a cell at (%.1f, %.1f) is %.1f um from the nearest %s, over %.0f um"
                          % (label, worst_at[0], worst_at[1], worst, kind, reach))

    lines = ["%s (%s, %s)" % (label, core, path),
             "  %d clusters, %d spare cells, %.1f um2, %.2f%% of %.1f um2 of standard cells (%d cells)"
             % (len(clusters), len(spares), spare_area, share, logic_area, len(logic)),
             "  %-6s %-9s %5s %5s %9s" % ("kind", "cell", "free", "used", "farthest")]
    for kind, (cell, count) in kinds.items():
        total = sum(1 for entry in spares.values() if entry[1] == kind)
        worst = distances.get(kind, (float("nan"), None))[0]
        lines.append("  %-6s %-9s %5d %5d %7.1f um" % (kind, cell, len(free.get(kind, [])), total - len(free.get(kind, [])), worst))
    lines.append("  clusters (centre x, y in um):")
    for cluster in clusters:
        members = [entry for entry in spares.values() if entry[0] == cluster]
        cx = sum(entry[4] for entry in members) / len(members)
        cy = sum(entry[5] for entry in members) / len(members)
        lines.append("    c%s %7.1f %7.1f  %d cells" % (cluster, cx, cy, len(members)))
    return lines, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kinds", required=True, help="the flow's spare cell list")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--share", default="1,2", help="lowest and highest area share in percent")
    parser.add_argument("levels", nargs="+", help="LABEL=TABLE")
    args = parser.parse_args()
    try:
        kinds = read_kinds(args.kinds)
        low, high = (float(value) for value in args.share.split(","))
        failed = []
        for level in args.levels:
            label, _, path = level.partition("=")
            if not path:
                raise Failure("%s is not LABEL=TABLE" % level)
            lines, errors = check_level(label, path, kinds, args.reach, low, high)
            print("\n".join(lines))
            failed += errors
    except (Failure, OSError) as error:
        print("FAIL spare-map: %s" % error)
        return 1
    for error in failed:
        print("FAIL spare-map: %s" % error)
    if failed:
        return 1
    print("spare-map: every level holds every kind within %.0f um of each cell" % args.reach)
    return 0


if __name__ == "__main__":
    sys.exit(main())
