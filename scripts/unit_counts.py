#!/usr/bin/env python3
"""Cells and registers of each unit of rdm_top's spine.

usage: unit_counts.py HIERARCHICAL.v FLAT.v

HIERARCHICAL.v is a synthesis of the same RTL with every module kept, and gives the cells of each
unit. FLAT.v is the flow's netlist, whose registers keep their RTL names, and gives the registers
of each unit and the total. The hardened partitions (rdm_part) are not counted. Fails on a
statement that it can't read, a unit without cells, or a register it can't place in a unit.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^([A-Za-z][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PARTITION = "rdm_part"

# units as the specification names them; the dispatcher's parts are shown on their own
DISPATCH_PARTS = ("u_handles", "u_alloc", "u_intake", "g_queue")


def statements(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return [part.strip() for part in re.split(r";|\bendmodule\b", text) if part.strip()]


def read_modules(path):
    """Each module's leaf cells and registers, and its instances of other modules."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    unread = []
    for statement in statements(text):
        words = statement.split(None, 1)
        if words[0] == "module":
            current = re.match(r"module\s+(\S+?)\s*\(", statement + "(").group(1)
            modules[current] = {"cells": 0, "registers": 0, "children": []}
            continue
        if words[0] in KEYWORDS or current is None:
            continue
        match = INSTANCE.match(statement)
        if not match:
            unread.append(" ".join(statement.split())[:100])
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if CELL.search(master):
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            modules[current]["cells"] += 1
            if REGISTER.match(master):
                modules[current]["registers"] += 1
        else:
            modules[current]["children"].append((name, master))
    return modules, unread


def flat_registers(path):
    """Registers of the flat netlist by the instance path of their RTL name."""
    with open(path) as handle:
        text = handle.read()
    registers = []
    total = 0
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match or not CELL.search(match.group(1)):
            continue
        if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        total += 1
        if REGISTER.match(match.group(1)):
            registers.append(match.group(2).lstrip("\\"))
    return registers, total


def totals(modules, master):
    """Cells and registers of one instance of a module, its submodules included."""
    entry = modules[master]
    cells, registers = entry["cells"], entry["registers"]
    for _, child in entry["children"]:
        if child == PARTITION:
            continue
        child_cells, child_registers = totals(modules, child)
        cells += child_cells
        registers += child_registers
    return cells, registers


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        modules, unread = read_modules(sys.argv[1])
        registers, flat_total = flat_registers(sys.argv[2])
    except OSError as error:
        print("unit_counts: FAIL %s" % error)
        return 1
    if unread:
        print("unit_counts: FAIL %d statements not read, first: %s" % (len(unread), unread[0]))
        return 1
    if "rdm_top" not in modules:
        print("unit_counts: FAIL no module rdm_top in %s" % sys.argv[1])
        return 1

    # units: the top's children, the dispatcher split into its parts, and the top's own cells
    rows = []
    for name, master in modules["rdm_top"]["children"]:
        if master == PARTITION:
            continue
        if name == "u_dispatch":
            dispatch = modules[master]
            for part in DISPATCH_PARTS:
                members = [(child_name, child) for child_name, child in dispatch["children"]
                           if child_name == part or child_name.startswith(part + "[")]
                cells = sum(totals(modules, child)[0] for _, child in members)
                rows.append(("u_dispatch." + part + ("[*]" if part == "g_queue" else ""), cells))
            rows.append(("u_dispatch (own logic)", dispatch["cells"]))
        else:
            rows.append((name, totals(modules, master)[0]))
    rows.append(("rdm_top (own logic)", modules["rdm_top"]["cells"]))

    # registers by the same units, from the flat netlist's names
    register_counts = collections.Counter()
    unplaced = []
    for register in registers:
        path = register.split(".")
        if path[0] == "u_dispatch" and len(path) > 2:
            head = path[1].split("[")[0]
            key = "u_dispatch." + head + ("[*]" if head == "g_queue" else "")
            if head not in DISPATCH_PARTS:
                key = "u_dispatch (own logic)"
        elif path[0] == "u_dispatch":
            key = "u_dispatch (own logic)"
        elif len(path) > 1:
            key = path[0]
        else:
            key = "rdm_top (own logic)"
        if key not in dict(rows):
            unplaced.append(register)
            continue
        register_counts[key] += 1
    if unplaced:
        print("unit_counts: FAIL %d registers in no unit, first: %s" % (len(unplaced), unplaced[0]))
        return 1

    width = max(len(name) for name, _ in rows)
    print("%-*s  %9s  %9s" % (width, "unit", "cells", "registers"))
    for name, cells in rows:
        print("%-*s  %9d  %9d" % (width, name, cells, register_counts[name]))
    print("%-*s  %9d  %9d" % (width, "all (kept modules)", sum(cells for _, cells in rows),
                               sum(register_counts.values())))
    print("%-*s  %9d  %9d" % (width, "all (flat netlist)", flat_total, len(registers)))
    empty = [name for name, cells in rows if cells == 0 and not name.endswith("(own logic)")]
    if empty:
        print("unit_counts: FAIL units without cells: %s" % ", ".join(empty))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
