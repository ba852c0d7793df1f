#!/usr/bin/env python3
"""Checksums of GDS files that two builds of the same layout share: the whole stream with the
library and structure dates cleared, and the cell placements alone (every reference to a cell
other than a via, with its place and orientation), which a metal-only change keeps."""

import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, STRNAME, ENDSTR, SREF, AREF, SNAME, STRANS, MAG, ANGLE, XY, ENDEL, COLROW = (
    0x01, 0x05, 0x06, 0x07, 0x0A, 0x0B, 0x12, 0x1A, 0x1B, 0x1C, 0x10, 0x11, 0x13)


class Failure(Exception):
    pass


def checksums(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    if len(data) < 4:
        raise Failure("%s: not a GDS stream" % path)
    references = []
    structure = b""
    reference = None
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise Failure("%s: broken record at byte %d" % (path, offset))
        body = bytes(data[offset + 4:offset + length])
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        elif kind == STRNAME:
            structure = body.rstrip(b"\0")
        elif kind in (SREF, AREF):
            reference = [structure]
        elif reference is not None and kind in (SNAME, STRANS, MAG, ANGLE, XY, COLROW):
            reference.append(bytes([kind]) + body)
        elif kind == ENDEL and reference is not None:
            # vias are cells of the stream too, but belong to the metal
            if not any(part.startswith(bytes([SNAME]) + b"VIA_") for part in reference[1:]):
                references.append(b"|".join(reference))
            reference = None
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        raise Failure("%s: no end of library" % path)
    whole = hashlib.sha256(bytes(data[:offset])).hexdigest()
    placement = hashlib.sha256(b"\n".join(sorted(references))).hexdigest()
    return whole, placement, len(references)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", help="checksums to compare with, as this script prints them")
    parser.add_argument("files", nargs="+", help="LABEL=GDS")
    args = parser.parse_args()
    lines = []
    try:
        for entry in args.files:
            label, _, path = entry.partition("=")
            if not path:
                raise Failure("%s is not LABEL=GDS" % entry)
            whole, placement, count = checksums(path)
            lines.append("%s gds %s" % (label, whole))
            lines.append("%s placement %s (%d references)" % (label, placement, count))
        print("\n".join(lines))
        if args.expect:
            with open(args.expect) as handle:
                expected = [line.split()[:3] for line in handle if line.strip() and not line.startswith("#")]
            found = {tuple(line.split()[:2]): line.split()[2] for line in lines}
            if not expected:
                raise Failure("%s holds no checksums" % args.expect)
            wrong = []
            for fields in expected:
                if len(fields) != 3:
                    raise Failure("%s: unparsed line %s" % (args.expect, " ".join(fields)))
                key = (fields[0], fields[1])
                if key not in found:
                    wrong.append("%s %s is not in this build" % key)
                elif found[key] != fields[2]:
                    wrong.append("%s %s is %s, not %s" % (key[0], key[1], found[key][:16], fields[2][:16]))
            for message in wrong:
                print("FAIL gds-checksum: %s" % message)
            if wrong:
                return 1
            print("gds-checksum: every checksum of %s matches" % args.expect)
    except (Failure, OSError) as error:
        print("FAIL gds-checksum: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
