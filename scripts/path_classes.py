#!/usr/bin/env python3
"""Endpoints under a slack bound, sorted into the classes of the specification's "Speed grades"."""
import argparse
import re
import sys

# (class, start pattern, end pattern), first match wins
CLASSES = {
    "part": [
        ("read to accumulate (bank memory to write register)", r"\.u_mem\.u_sram/", r"."),
        ("into the memories", r".", r"\.u_mem\.u_sram/"),
        ("address generator", r"^u_agu\.", r"^u_agu\."),
        ("drain read", r"^u_drain\.", r"^u_drain\."),
        ("context table", r"^u_ctx\.", r"^u_ctx\."),
        ("bank scheduler", r"^u_sched\.", r"."),
        ("input ports", r"^[^./]+(\[\d+\])?$|^request_|^port_", r"."),
        ("output ports", r".", r"^[^./]+(\[\d+\])?$"),
        ("banks", r"^u_bank_\d\.", r"^u_bank_\d\."),
    ],
    "top": [
        ("hops into the partitions", r".", r"^u_part_\w+/"),
        ("hops out of the partitions", r"^u_part_\w+/", r"."),
        ("ingest and decoder ports", r"^(ing|dec[01])_", r"."),
        ("ingest and decoder ports", r".", r"^(ing|dec[01])_"),
        ("other ports", r"^[^./]+(\[\d+\])?$", r"."),
        ("other ports", r".", r"^[^./]+(\[\d+\])?$"),
        ("dispatcher", r"^u_dispatch\.", r"^u_dispatch\."),
        ("ingest to dispatcher", r"^u_ingest\.", r"^u_dispatch\."),
        ("drain scheduler", r"^u_drain\.", r"^u_drain\."),
    ],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLASSES))
    parser.add_argument("report")
    parser.add_argument("--target", type=float, default=10.0, help="setup target in ps")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"{args.report}: {error}")
    if not lines or not lines[0].startswith("# "):
        fail(f"{args.report}: no header line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.report}:{number}: unparsed line '{line}'")
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f"{args.report}:{number}: no slack in '{line}'")
        start, end = fields[1], fields[2]
        name = "other"
        for label, start_pattern, end_pattern in CLASSES[args.level]:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                name = label
                break
        rows.setdefault(name, []).append((slack, start, end))

    print(lines[0][2:])
    print(f"{'class':52s} {'endpoints':>9s} {'< 0':>5s} {'< target':>8s} {'worst, ps':>9s}  worst path")
    for name, paths in sorted(rows.items(), key=lambda item: min(item[1])[0]):
        paths.sort()
        worst = paths[0]
        below = sum(1 for path in paths if path[0] < 0)
        under = sum(1 for path in paths if path[0] < args.target)
        print(f"{name:52s} {len(paths):9d} {below:5d} {under:8d} {worst[0]:9.1f}  {worst[1]} -> {worst[2]}")
    total = sum(len(paths) for paths in rows.values())
    worst = min((min(paths)[0] for paths in rows.values()), default=None)
    if worst is None:
        print(f"paths: {args.level} has no endpoint in the report")
    else:
        print(f"paths: {args.level} {total} endpoints in the report, worst {worst:.1f} ps")


main()
