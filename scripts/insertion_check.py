#!/usr/bin/env python3
"""Compare the partition insertion delay that the top's tree stages balanced to with the routed
partition's own views."""

import argparse
import sys

CORNERS = ("SS", "FF")


def read_rows(path, lines, allowed):
    """Rows "CORNER mean low high count" and the other keys in allowed, or a reason to fail."""
    rows = {}
    keys = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in allowed:
            keys[fields[0]] = fields[1:]
            continue
        try:
            corner = fields[0]
            mean, low, high = (float(value) for value in fields[1:4])
            count = int(fields[4])
            if len(fields) != 5 or not corner.isalpha():
                raise ValueError
        except (ValueError, IndexError):
            raise SystemExit(f"FAIL insertion: {path}:{number}: unparsed line: {line.rstrip()}")
        if corner in rows:
            raise SystemExit(f"FAIL insertion: {path}:{number}: a second {corner} row")
        rows[corner] = (mean, low, high, count)
    return rows, keys


def read_file(path, allowed=()):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit(f"FAIL insertion: missing {path} ({error.strerror})")
    return read_rows(path, lines, allowed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="the routed partition's rdm_part_insertion.txt")
    parser.add_argument("records", nargs="+", help="the top's part_insertion_STAGE.txt reports")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    routed, _ = read_file(args.views)
    for corner in CORNERS:
        if corner not in routed:
            raise SystemExit(f"FAIL insertion: no {corner} row in {args.views}")

    failures = 0
    for record in args.records:
        rows, keys = read_file(record, ("balanced", "source"))
        if "balanced" not in keys or "source" not in keys:
            raise SystemExit(f"FAIL insertion: {record} has no 'balanced' or 'source' line")
        try:
            balanced_corner, balanced_value = keys["balanced"][0], float(keys["balanced"][1])
        except (ValueError, IndexError):
            raise SystemExit(f"FAIL insertion: {record}: unparsed 'balanced' line")
        if balanced_corner not in rows or abs(rows[balanced_corner][0] - balanced_value) > 0.05:
            raise SystemExit(f"FAIL insertion: {record} balanced to {balanced_value} at {balanced_corner},"
                             " which its own rows don't give")
        for corner in CORNERS:
            if corner not in rows:
                print(f"FAIL insertion: {record}: no {corner} row recorded")
                failures += 1
                continue
            taken = rows[corner][0]
            final = routed[corner][0]
            difference = taken - final
            verdict = "FAIL insertion" if abs(difference) > args.tolerance else "insertion"
            failures += verdict != "insertion"
            print(f"{verdict}: {record} {corner}: tree took {taken:.1f} ps, routed partition gives"
                  f" {final:.1f} ps, {difference:+.1f} ps (limit {args.tolerance:.1f})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
