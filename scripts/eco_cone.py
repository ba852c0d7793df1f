#!/usr/bin/env python3
"""Registers and outputs that the given nets reach through logic in a flat netlist, by unit and
register name. It reads cell pin directions from the names the kit uses for outputs."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"DFF|SDF|DHL|DLL|ICG")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError("%s: no endmodule" % path)
    cells = {}
    loads = collections.defaultdict(list)
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M))
    ports = set()
    for group in outputs:
        ports.update(name.strip() for name in group.split(","))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(name)
    return cells, loads, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="comma-separated net names")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        cells, loads, ports = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print("FAIL eco-cone: %s" % error)
        return 1
    failed = False
    for start in args.nets.split(","):
        if not loads.get(start):
            print("FAIL eco-cone: net %s has no loads in %s" % (start, args.netlist))
            failed = True
            continue
        seen = {start}
        queue = [start]
        registers = set()
        reached_ports = set()
        while queue:
            net = queue.pop()
            if net.split("[")[0] in ports or net in ports:
                reached_ports.add(net)
            for cell in loads[net]:
                kind, pins = cells[cell]
                if REGISTER.search(kind):
                    registers.add(cell.lstrip("\\").split("$")[0])
                    continue
                for pin, out in pins.items():
                    if pin in OUTPUT_PINS and out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        groups = collections.Counter(re.sub(r"\\?\[\d+\\?\]", "[]", name) for name in registers)
        print("%s: %d registers, %d outputs, %d nets" % (start, len(registers), len(reached_ports), len(seen)))
        for name, count in sorted(groups.items()):
            print("  %s %d" % (name, count))
        for port in sorted(reached_ports):
            print("  output %s" % port)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
