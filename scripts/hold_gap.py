#!/usr/bin/env python3
"""Gap between a stage's hold estimate and the sign-off's extraction, from flow/hold_gap.tcl tables,
and the hold endpoints near zero on the extracted wires."""

import argparse
import statistics
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    print("hold gap: FAIL")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0] != "endpoint\tscene\testimate\textracted":
        fail(f"{path}: no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: {len(fields)} fields, 4 expected")
        end, scene, estimate, extracted = fields
        try:
            rows.append((end, scene, None if estimate == "-" else float(estimate),
                         None if extracted == "-" else float(extracted)))
        except ValueError:
            fail(f"{path}:{number}: unreadable slack")
    if not rows:
        fail(f"{path}: no endpoint")
    return rows


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--near", type=float, default=30.0,
                        help="endpoints under this extracted slack count for the gap, ps")
    parser.add_argument("table", nargs="+", metavar="NAME=TABLE")
    args = parser.parse_args()

    print(f"{'table':14} {'scene':9} {'ends':>6} {'worst':>6} {'median':>7} {'p99':>6} {'p99.9':>6} {'max':>6}"
          f" {'<5 ps':>6} {'<10 ps':>6}")
    for item in args.table:
        if "=" not in item:
            fail(f"{item}: NAME=TABLE expected")
        name, path = item.split("=", 1)
        by_scene = defaultdict(list)
        for row in read_table(path):
            by_scene[row[1]].append(row)
        fast = [scene for scene in by_scene if scene.endswith("_FF")]
        if not fast:
            fail(f"{path}: no scene at FF")
        worst_fast = defaultdict(lambda: float("inf"))
        for scene in sorted(by_scene):
            rows = by_scene[scene]
            pairs = [(estimate, extracted) for _, _, estimate, extracted in rows
                     if estimate is not None and extracted is not None and extracted < args.near]
            extracted_all = [extracted for _, _, _, extracted in rows if extracted is not None]
            for end, _, _, extracted in rows:
                if scene.endswith("_FF") and extracted is not None:
                    worst_fast[end] = min(worst_fast[end], extracted)
            if not pairs:
                print(f"{name:14} {scene:9} {0:6d}")
                continue
            gaps = sorted(estimate - extracted for estimate, extracted in pairs)
            print(f"{name:14} {scene:9} {len(pairs):6d} {min(extracted_all):6.1f} {statistics.median(gaps):7.1f}"
                  f" {percentile(gaps, 0.99):6.1f} {percentile(gaps, 0.999):6.1f} {gaps[-1]:6.1f}")
        near_5 = sum(1 for slack in worst_fast.values() if slack < 5)
        near_10 = sum(1 for slack in worst_fast.values() if slack < 10)
        print(f"{name:14} {'FF':9} {len(worst_fast):6d} {min(worst_fast.values()):6.1f} {'':7} {'':6} {'':6} {'':6}"
              f" {near_5:6d} {near_10:6d}")
    print("hold gap: done")


if __name__ == "__main__":
    main()
