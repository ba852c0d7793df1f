#!/usr/bin/env python3
"""Writes small GDS streams for make gds-checksum-bad: a base, the same with other dates, one with
a cell moved and one with a wire changed."""

import os
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def text(kind, value):
    data = value.encode()
    if len(data) % 2:
        data += b"\0"
    return record(kind, 6, data)


def shorts(kind, values):
    return record(kind, 2, struct.pack(">%dh" % len(values), *values))


def ints(kind, values):
    return record(kind, 3, struct.pack(">%di" % len(values), *values))


def stream(year, cell_x, wire_x):
    date = [year, 12, 26, 10, 0, 0] * 2
    out = shorts(0x00, [600]) + shorts(0x01, date) + text(0x02, "lib")
    out += record(0x03, 5, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54"))
    out += shorts(0x05, date) + text(0x06, "INVx1_ASAP7_75t_R")
    out += record(0x08, 0) + shorts(0x0D, [1]) + shorts(0x0E, [0])
    out += ints(0x10, [0, 0, 162, 0, 162, 270, 0, 270, 0, 0]) + record(0x11, 0) + record(0x07, 0)
    out += shorts(0x05, date) + text(0x06, "VIA_VIA12")
    out += record(0x08, 0) + shorts(0x0D, [21]) + shorts(0x0E, [0])
    out += ints(0x10, [0, 0, 18, 0, 18, 18, 0, 18, 0, 0]) + record(0x11, 0) + record(0x07, 0)
    out += shorts(0x05, date) + text(0x06, "top")
    out += record(0x0A, 0) + text(0x12, "INVx1_ASAP7_75t_R") + ints(0x10, [cell_x, 0]) + record(0x11, 0)
    out += record(0x0A, 0) + text(0x12, "VIA_VIA12") + ints(0x10, [wire_x, 100]) + record(0x11, 0)
    out += record(0x08, 0) + shorts(0x0D, [19]) + shorts(0x0E, [0])
    out += ints(0x10, [wire_x, 90, wire_x + 500, 90, wire_x + 500, 110, wire_x, 110, wire_x, 90])
    out += record(0x11, 0) + record(0x07, 0) + record(0x04, 0)
    return out


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, data in (("base", stream(2026, 1000, 2000)), ("redated", stream(2027, 1000, 2000)),
                   ("moved", stream(2026, 1054, 2000)), ("rerouted", stream(2026, 1000, 2100))):
    with open(os.path.join(folder, name + ".gds"), "wb") as handle:
        handle.write(data)
