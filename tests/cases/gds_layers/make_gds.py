#!/usr/bin/env python3
"""Writes small GDS streams for make eco-layers-bad: a base, the same with a cell moved, with a
shape added on the gate layer, and with a via and a wire moved on M1, V1 and M2."""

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


def box(layer, x1, y1, x2, y2):
    return (record(0x08, 0) + shorts(0x0D, [layer]) + shorts(0x0E, [0])
            + ints(0x10, [x1, y1, x2, y1, x2, y2, x1, y2, x1, y1]) + record(0x11, 0))


def stream(cell_x=1000, via_x=2000, wire_x=2000, gate=False):
    date = [2026, 12, 26, 10, 0, 0] * 2
    out = shorts(0x00, [600]) + shorts(0x01, date) + text(0x02, "lib")
    out += record(0x03, 5, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54"))
    out += shorts(0x05, date) + text(0x06, "INVx1_ASAP7_75t_R")
    out += box(1, 0, 0, 162, 270) + box(7, 40, 0, 58, 270) + box(19, 0, 0, 162, 18) + record(0x07, 0)
    out += shorts(0x05, date) + text(0x06, "VIA_VIA12")
    out += box(21, 0, 0, 18, 18) + box(19, -9, 0, 27, 18) + box(20, 0, -9, 18, 27) + record(0x07, 0)
    out += shorts(0x05, date) + text(0x06, "top")
    out += record(0x0A, 0) + text(0x12, "INVx1_ASAP7_75t_R") + ints(0x10, [cell_x, 0]) + record(0x11, 0)
    out += record(0x0A, 0) + text(0x12, "VIA_VIA12") + ints(0x10, [via_x, 100]) + record(0x11, 0)
    out += box(20, wire_x, 90, wire_x + 500, 110)
    if gate:
        out += box(7, 3000, 0, 3018, 270)
    out += record(0x07, 0) + record(0x04, 0)
    return out


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, data in (("base", stream()), ("moved", stream(cell_x=1054)), ("gate", stream(gate=True)),
                   ("rerouted", stream(via_x=2100, wire_x=2100))):
    with open(os.path.join(folder, name + ".gds"), "wb") as handle:
        handle.write(data)
