#!/usr/bin/env python3
"""Nets whose wiring differs between a base DEF and the DEF after a metal-only change, with the
routing layers of each, and a copy of the changed DEF that keeps the cells and only those nets'
wires (supply wires left out), for a picture of the change."""

import argparse
import collections
import re
import sys


def read_nets(path):
    nets = collections.OrderedDict()
    head, tail = [], []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if section is None and re.match(r"^NETS \d+", line):
                section = "NETS"
                continue
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = "after"
                    tail.append(line)
                    continue
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    nets[name] = []
                if name is None:
                    raise ValueError("%s: a NETS line before any net" % path)
                nets[name].append(line)
                continue
            (tail if section == "after" else head).append(line)
    if section != "after":
        raise ValueError("%s: no complete NETS section" % path)
    return head, nets, tail


def without_specialnets(lines):
    out = []
    skipping = False
    for line in lines:
        if re.match(r"^SPECIALNETS \d+", line):
            skipping = True
        if not skipping:
            out.append(line)
        if skipping and line.startswith("END SPECIALNETS"):
            skipping = False
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--def-out", help="the changed DEF with only the changed nets' wires")
    args = parser.parse_args()
    try:
        _, base_nets, _ = read_nets(args.base)
        head, nets, tail = read_nets(args.changed)
    except (OSError, ValueError) as error:
        print("FAIL eco-nets: %s" % error)
        return 1
    changed = [name for name, lines in nets.items() if base_nets.get(name) != lines]
    removed = [name for name in base_nets if name not in nets]
    by_layer = collections.Counter()
    for name in changed:
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d)", "".join(nets[name]))),
                        key=lambda layer: int(layer[1:]))
        by_layer.update(layers)
        state = "new" if name not in base_nets else "rerouted"
        print("net %s %s: %s" % (name.replace("\\", ""), state, " ".join(layers) or "no wire"))
    print("nets changed: %d (%d new), removed: %d" % (len(changed), sum(name not in base_nets for name in changed),
                                                     len(removed)))
    print("nets by layer: %s" % ", ".join("%s %d" % (layer, by_layer[layer])
                                           for layer in sorted(by_layer, key=lambda layer: int(layer[1:]))))
    if not changed:
        print("FAIL eco-nets: no net differs")
        return 1
    if args.def_out:
        with open(args.def_out, "w") as handle:
            handle.writelines(without_specialnets(head))
            handle.write("NETS %d ;\n" % len(changed))
            for name in changed:
                handle.writelines(nets[name])
            handle.writelines(tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
