#!/usr/bin/env python3
"""Clock gates of a netlist: each must be the named cell, with its test enable on the scan_en
input port through buffers, or pairs of inverters, alone."""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError("%s: no endmodule" % path)
    inputs = set()
    for group in re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in group.split(","))
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (kind, pins)
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="the clock gate's cell")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failures = 0
    for path in args.netlists:
        try:
            inputs, cells = read_netlist(path)
        except (OSError, ValueError) as error:
            print("FAIL clock-gates: %s" % error)
            failures += 1
            continue
        if args.port not in inputs:
            print("FAIL clock-gates: %s has no input %s" % (path, args.port))
            failures += 1
            continue
        buffer_input = {}
        for name, (kind, pins) in cells.items():
            if (BUFFER.match(kind) or INVERTER.match(kind)) and "Y" in pins and "A" in pins:
                buffer_input[pins["Y"]] = (pins["A"], bool(INVERTER.match(kind)))
        gates = [(name, kind, pins) for name, (kind, pins) in cells.items() if kind.startswith("ICG")]
        if not gates:
            print("FAIL clock-gates: %s has no clock gate" % path)
            failures += 1
            continue
        bad = 0
        for name, kind, pins in sorted(gates):
            if kind != args.cell:
                if bad < 10:
                        print("FAIL clock-gates: %s %s is %s, not %s" % (path, name, kind, args.cell))
                bad += 1
            net = pins.get("SE", "")
            inverted = False
            seen = set()
            while net in buffer_input and net not in seen:
                seen.add(net)
                net, inverting = buffer_input[net]
                inverted ^= inverting
            if net != args.port or inverted:
                if bad < 10:
                    print("FAIL clock-gates: %s %s has SE on %s, not on %s through buffers"
                          % (path, name, pins.get("SE", "nothing"), args.port))
                bad += 1
        failures += bad
        print("%s: %d clock gates, %d faults" % (path, len(gates), bad))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
