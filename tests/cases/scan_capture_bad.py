#!/usr/bin/env python3
"""Broken copies of a partition netlist for the scan capture check: scan_capture_bad.py MODE IN OUT

swap:  the flops of two registers carry their names in reverse bit order
float: one flop's D input is left on a net that nothing drives
"""

import re
import sys

SWAPPED = ("u_drain.drain_data", "u_agu.s2_llr")
FLOATING = r"\u_drain.drain_data[0]$_DFF_P_"

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if mode == "swap":
    for register in SWAPPED:
        pattern = re.compile(r"\\%s\[(\d+)\](\$_\w+_) " % re.escape(register))
        indices = sorted({int(match.group(1)) for match in pattern.finditer(text)})
        if len(indices) < 2:
            sys.exit("scan_capture_bad: %s has %d flops in %s" % (register, len(indices), source))
        mirror = dict(zip(indices, reversed(indices)))
        text = pattern.sub(lambda match: "\\%s[%d]%s " % (register, mirror[int(match.group(1))], match.group(2)), text)
        print("swap: %s, %d flops named in reverse order" % (register, len(indices)))
elif mode == "float":
    pattern = re.compile(r"(%s\s+\([^;]*?\.D\()[^)]*\)" % re.escape(FLOATING))
    text, count = pattern.subn(r"\1capture_floating)", text, count=1)
    if count != 1:
        sys.exit("scan_capture_bad: no flop %s in %s" % (FLOATING, source))
    print("float: %s D on an undriven net" % FLOATING)
else:
    sys.exit("scan_capture_bad: unknown mode %s" % mode)

with open(target, "w") as handle:
    handle.write(text)
