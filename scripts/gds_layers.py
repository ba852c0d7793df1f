#!/usr/bin/env python3
"""GDS layers whose shapes differ between two streams of one design. A reference to a cell that
was added, removed or moved counts against every layer of that cell. Any layer that is not a metal
or via at or above the first metal fails, since a metal-only change must leave it alone."""

import argparse
import collections
import hashlib
import re
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, BOX, NODE = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D, 0x15
LAYER, DATATYPE, TEXTTYPE, BOXTYPE, NODETYPE, SNAME, ENDEL = 0x0D, 0x0E, 0x16, 0x2E, 0x2A, 0x12, 0x11
METAL = re.compile(r"^(M[1-9]|V[1-9])$")


class Failure(Exception):
    pass


def digest(parts):
    return hashlib.blake2b(b"|".join(parts), digest_size=10).digest()


def read_stream(path):
    """Shapes of each structure by (layer, datatype), and its references, as multisets."""
    with open(path, "rb") as handle:
        data = handle.read()
    structures = {}
    shapes = refs = None
    element = None
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise Failure("%s: broken record at byte %d" % (path, offset))
        body = data[offset + 4:offset + length]
        if kind == STRNAME:
            name = body.rstrip(b"\0").decode()
            shapes = collections.defaultdict(collections.Counter)
            refs = collections.Counter()
            structures[name] = (shapes, refs)
        elif kind in (BOUNDARY, PATH, TEXT, BOX, NODE, SREF, AREF):
            if shapes is None:
                raise Failure("%s: element outside a structure at byte %d" % (path, offset))
            element = {"kind": kind, "parts": [bytes([kind])], "layer": None, "type": 0, "target": None}
        elif element is not None and kind == ENDEL:
            if element["kind"] in (SREF, AREF):
                refs[(element["target"], digest(element["parts"]))] += 1
            else:
                if element["layer"] is None:
                    raise Failure("%s: shape without a layer at byte %d" % (path, offset))
                shapes[(element["layer"], element["type"])][digest(element["parts"])] += 1
            element = None
        elif element is not None:
            element["parts"].append(bytes([kind]) + body)
            if kind == LAYER:
                element["layer"] = struct.unpack(">h", body[:2])[0]
            elif kind in (DATATYPE, TEXTTYPE, BOXTYPE, NODETYPE):
                element["type"] = struct.unpack(">h", body[:2])[0]
            elif kind == SNAME:
                element["target"] = body.rstrip(b"\0").decode()
        elif kind == ENDLIB:
            ended = True
            break
        offset += length
    if not ended:
        raise Failure("%s: no end of library" % path)
    if not structures:
        raise Failure("%s: no structure" % path)
    return structures


def layers_below(name, streams, memo):
    """Every (layer, datatype) that a structure holds, its references included."""
    if name in memo:
        return memo[name]
    memo[name] = set()
    found = set()
    for structures in streams:
        if name in structures:
            shapes, refs = structures[name]
            found.update(shapes)
            for target, _ in refs:
                found |= layers_below(target, streams, memo)
    memo[name] = found
    return found


def read_layer_names(lyp):
    with open(lyp) as handle:
        text = handle.read()
    names = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Failure("%s: no layer names" % lyp)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS after the change")
    args = parser.parse_args()
    try:
        names = read_layer_names(args.lyp)
        base = read_stream(args.base)
        changed = read_stream(args.changed)
        counts = collections.defaultdict(lambda: [0, 0])
        cells = collections.Counter()
        memo = {}
        for name in sorted(set(base) | set(changed)):
            old_shapes, old_refs = base.get(name, ({}, collections.Counter()))
            new_shapes, new_refs = changed.get(name, ({}, collections.Counter()))
            for key in set(old_shapes) | set(new_shapes):
                old = old_shapes.get(key, collections.Counter())
                new = new_shapes.get(key, collections.Counter())
                counts[key][0] += sum((new - old).values())
                counts[key][1] += sum((old - new).values())
            for refs, column in ((new_refs - old_refs, 0), (old_refs - new_refs, 1)):
                for (target, _), number in refs.items():
                    if not target.startswith("VIA_"):
                        cells[target] += number
                    for key in layers_below(target, (base, changed), memo):
                        counts[key][column] += number
        failed = []
        masks = set()
        for key in sorted(counts):
            added, removed = counts[key]
            if not added and not removed:
                continue
            name = names.get(key)
            print("layer %d/%d %s: %d shapes added, %d removed" % (key[0], key[1], name or "?", added, removed))
            if name is None:
                failed.append("layer %d/%d has no name in %s" % (key[0], key[1], args.lyp))
            elif not METAL.match(name):
                failed.append("layer %d/%d %s is below the first metal" % (key[0], key[1], name))
            else:
                masks.add(name)
        for target, number in sorted(cells.items()):
            failed.append("%d references to cell %s added, removed or moved" % (number, target))
        order = sorted(masks, key=lambda name: (int(name[1:]), name[0] == "V"))
        print("changed metal and via layers: %s" % (" ".join(order) if order else "none"))
        for message in failed:
            print("FAIL eco-layers: %s" % message)
        if failed:
            return 1
        print("eco-layers: only metal and via layers at or above M1 differ")
    except (Failure, OSError) as error:
        print("FAIL eco-layers: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
