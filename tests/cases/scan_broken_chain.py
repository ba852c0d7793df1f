#!/usr/bin/env python3
"""Bad inputs for the scan shift check, each a copy of a stitched netlist with one SI moved.

usage: scan_broken_chain.py logic|skip NETLIST.v BROKEN.v

logic: the scan flop in the middle of the file takes its SI from a NAND2's output, so that its
       chain is cut there.
skip:  the same flop takes its SI from the flop two places ahead of it on the chain, so that the
       flop between them is on no chain and the chain is one shorter.
"""

import re
import sys


def pin(body, name):
    return re.search(r"\.%s\(([^)]*)\)" % name, body).group(1).strip()


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("logic", "skip"):
        print(__doc__.strip())
        return 2
    mode, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    # spare flops are on no chain and have no QN connection
    flops = [flop for flop in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\(([^;]*);", text)
             if ".QN(" in flop.group(2)]
    if not flops:
        print("scan_broken_chain: no scan flop in %s" % source)
        return 1
    flop = flops[len(flops) // 2]
    scan = pin(flop.group(2), "SI")

    if mode == "logic":
        gate = re.search(r"\n\s*NAND2\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\.Y\(([^)]*)\)", text)
        if not gate:
            print("scan_broken_chain: no NAND2 in %s" % source)
            return 1
        wrong = gate.group(1).strip()
    else:
        by_output = {pin(other.group(2), "QN"): other for other in flops}
        previous = by_output.get(scan)
        before = by_output.get(pin(previous.group(2), "SI")) if previous else None
        if not before:
            print("scan_broken_chain: %s has no two scan flops ahead of it" % flop.group(1))
            return 1
        wrong = pin(before.group(2), "QN")

    body = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % wrong, flop.group(2))
    with open(target, "w") as handle:
        handle.write(text[:flop.start(2)] + body + text[flop.end(2):])
    print("scan_broken_chain: SI of %s moved from %s to %s" % (flop.group(1), scan, wrong))
    return 0


if __name__ == "__main__":
    sys.exit(main())
