#!/usr/bin/env python3
"""Hold a placed rdm_part DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py DEF [--settings flow/part/settings.tcl]

Every check prints PASS or FAIL; the exit code is 1 on any failure, and a section of the DEF
that is missing or a line that can't be read counts as a failure.
"""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = (-1.0, 3.0)  # points around the setting: taps and placement repair add up to 3
SLVT_LIMIT = 32.0
BANK_MASTER = "fakeregfile_128x64"
DESC_MASTER = "fakeram_32x46"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)meta(\[|\$|$)")
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y")}

failures = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Join the lines of one DEF section into statements that each end with ';'."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError("unterminated statement: " + " ".join(current)[:120])


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "wires": []}
    sections = {}
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        key = words[0]
        if key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS"):
            end = index + 1
            while not lines[end].startswith("END " + key):
                end += 1
            sections[key] = lines[index + 1:end]
            index = end + 1
            continue
        if key == "UNITS":
            design["dbu"] = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(numbers[:4])
        elif key == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        index += 1

    for key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if key not in sections:
            raise ValueError("the DEF has no %s section" % key)

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise ValueError("component not placed or not read: " + text[:120])
        name, master, status, x, y, orient = match.groups()
        design["components"][unescape(name)] = (master, status, int(x), int(y), orient)

    for text in statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            raise ValueError("pin not read: " + text[:120])
        use = re.search(r"\+ USE (\w+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not placed:
            raise ValueError("pin not placed: " + text[:120])
        origin = (int(placed.group(2)), int(placed.group(3)))
        if placed.group(4) != "N":
            raise ValueError("pin %s has orientation %s, which this check does not read" % (match.group(1), placed.group(4)))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.append((layer, origin[0] + int(x0), origin[1] + int(y0), origin[0] + int(x1), origin[1] + int(y1)))
        if not shapes:
            raise ValueError("pin without a shape: " + text[:120])
        design["pins"][unescape(match.group(1))] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for text in statements(sections["BLOCKAGES"]):
        match = re.match(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            design["blockages"].append((layer, int(x0), int(y0), int(x1), int(y1)))
        elif not text.startswith("- PLACEMENT"):
            raise ValueError("blockage not read: " + text[:120])

    for text in statements(sections["SPECIALNETS"]):
        net = text.split()[1]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            match = re.match(r"\s*(\S+) (\d+) .*?\( (-?\d+) (-?\d+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?", segment)
            if not match:
                raise ValueError("special wire not read: " + segment[:120])
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            half = width // 2
            design["special"].append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, net))

    for text in statements(sections["NETS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            raise ValueError("net not read: " + text[:120])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        design["nets"][unescape(match.group(1))] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["wires"].append(layer)
    return design


def check(def_path, settings_path):
    settings = read_settings(settings_path)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, BANK_MASTER + ".lef"), os.path.join(platform, DESC_MASTER + ".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(def_path)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu
    print("die %.3f x %.3f um" % (width, height))

    # utilization: cells, taps and macros over the core
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + round(0.27 * dbu)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu ** 2
    used = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in sizes:
            report(False, "cell %s of %s has no LEF size" % (name, master))
            continue
        used += sizes[master][0] * sizes[master][1]
    target = 100 * float(settings["utilization"])
    utilization = 100 * used / core_area
    low, high = target + UTILIZATION_TOLERANCE[0], target + UTILIZATION_TOLERANCE[1]
    report(low <= utilization <= high,
           "utilization %.2f%% of a %.1f um2 core, target %.0f%% (%.0f to %.0f%%)" % (utilization, core_area, target, low, high))

    # keep-outs: the M6 bands along the north and south edges
    band = (die_y1 - die_y0) * eval_share(settings["band_share"])
    for label, y0, y1 in (("south", die_y0, die_y0 + band), ("north", die_y1 - band, die_y1)):
        covered = any(layer == "M6" and bx0 <= die_x0 and bx1 >= die_x1 and by0 <= y0 + 1 and by1 >= y1 - 1
                      for layer, bx0, by0, bx1, by1 in design["blockages"])
        report(covered, "%s band: an M6 routing blockage covers y %.3f to %.3f um" % (label, y0 / dbu, y1 / dbu))
        inside = [box for box in design["special"] if box[0] == "M6" and box[2] > y0 and box[4] < y1]
        inside += [(name,) + shape for name, pin in design["pins"].items() for shape in pin["shapes"]
                   if shape[0] == "M6" and shape[2] < y1 and shape[4] > y0]
        report(not inside, "%s band: no supply strap or pin on M6 (%d found)" % (label, len(inside)))

    # pin sides: every signal pin on the west edge
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items() if any(shape[1] != die_x0 for shape in pin["shapes"])]
    report(bool(signal) and not off_edge,
           "pins: %d signal pins, %d off the west edge%s" % (len(signal), len(off_edge), (" (" + ", ".join(sorted(off_edge)[:8]) + ")") if off_edge else ""))
    layers = {shape[0] for pin in signal.values() for shape in pin["shapes"]}
    report(layers == {settings["pin_layer"]}, "pins: on %s" % ", ".join(sorted(layers)))

    # macros: banks in rows of four along the north and south edges of the east part, pins west
    banks = {name: entry for name, entry in design["components"].items() if entry[0] == BANK_MASTER}
    bank_w, bank_h = (round(value * dbu) for value in sizes[BANK_MASTER])
    north = sorted((entry[2], name) for name, entry in banks.items() if die_y1 - (entry[3] + bank_h) < round(0.27 * dbu))
    south = sorted((entry[2], name) for name, entry in banks.items() if entry[3] - die_y0 < round(0.27 * dbu))
    report(len(banks) == 8 and len(north) == 4 and len(south) == 4,
           "banks: %d, %d on the north edge and %d on the south edge" % (len(banks), len(north), len(south)))
    for row, expected in ((north, "N"), (south, "FS")):
        for x, name in row:
            orient = banks[name][4]
            report(orient == expected and x >= (die_x0 + die_x1) / 2 - 2 * bank_w,
                   "bank %s: %s at x %.2f um, pins facing west" % (name, orient, x / dbu))
        gaps = [(row[i + 1][0] - row[i][0] - bank_w) / dbu for i in range(len(row) - 1)]
        target_gap = float(settings["bank_gap"])
        report(all(abs(gap - target_gap) < 0.5 for gap in gaps),
               "bank gaps %s um, target %.1f" % (", ".join("%.2f" % gap for gap in gaps), target_gap))
    descs = [(name, entry) for name, entry in design["components"].items() if entry[0] == DESC_MASTER]
    report(len(descs) == 1 and descs[0][1][4] == "N" and descs[0][1][2] < min(x for x, _ in north + south),
           "descriptor memory: west of the banks, pins facing the pin edge")

    # supply: each bank's M4 rails are fed over at least 1.5 um of M5 per rail across the macro,
    # and the supply pins are the M6 straps
    for name, entry in sorted(banks.items()):
        x0, y0 = entry[2], entry[3]
        x1, y1 = x0 + bank_w, y0 + bank_h
        for net in ("VDD", "VSS"):
            width = sum(box[3] - box[1] for box in design["special"]
                        if box[0] == "M5" and box[5] == net and box[1] >= x0 and box[3] <= x1
                        and box[2] <= y0 + bank_h // 4 and box[4] >= y1 - bank_h // 4)
            report(width >= 1.5 * dbu, "bank %s: %.2f um of M5 on %s across the macro (at least 1.5)" % (name, width / dbu, net))
    supply_layers = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    report(supply_layers == {"M6"}, "supply pins on %s" % (", ".join(sorted(supply_layers)) or "nothing"))

    # scan: every flop on one of the chains, each chain one clock, none ending on a synchronizer
    check_scan(design, int(settings["scan_chains"]))

    # routing layers
    report(settings["max_routing_layer"] == "M6" and settings["min_routing_layer"] in ("M1", "M2"),
           "routing layers %s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]))
    upper = sorted({layer for layer in design["wires"] + [box[0] for box in design["special"]] +
                    [shape[0] for pin in design["pins"].values() for shape in pin["shapes"]]
                    if re.fullmatch(r"M([7-9])|Pad", layer)})
    report(not upper, "no wire, strap or pin above M6%s" % ((" (" + ", ".join(upper) + ")") if upper else ""))

    # threshold voltage share
    logic = [entry[0] for entry in design["components"].values()
             if entry[0] not in (BANK_MASTER, DESC_MASTER) and not PHYSICAL.match(entry[0])]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    report(share <= SLVT_LIMIT, "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" % (slvt, len(logic), share, SLVT_LIMIT))


def eval_share(text):
    match = re.fullmatch(r"\[expr \{([\d.]+) / (\d+)\}\]", text)
    if match:
        return float(match.group(1)) / float(match.group(2))
    return float(text)


def check_scan(design, chains):
    components = design["components"]
    pin_nets = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    plain = [name for name, entry in components.items() if re.match(r"^(DFF|DHL|DLL)", entry[0])]
    report(not plain, "scan: %d flops without scan" % len(plain))
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH") and name.startswith("spare_")}

    def clock_root(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in loads[net] if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in loads[net]
                       if owner != "PIN" and pin in ("GCLK", "Y") and owner in components]
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            net = pin_nets.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    def next_stage(net):
        """The scan inputs and port reached from a net, through buffers."""
        found, port = [], None
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                port = pin
            elif pin == "SI":
                found.append(owner)
            else:
                master = components.get(owner, ("",))[0]
                for prefix, (source, sink) in PASS_THROUGH.items():
                    if master.startswith(prefix) and pin == source:
                        inner, inner_port = next_stage(pin_nets.get((owner, sink)))
                        found += inner
                        port = port or inner_port
        return found, port

    seen = set()
    for chain in range(chains):
        start = pin_nets.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            report(False, "scan chain %d: scan_in[%d] drives nothing" % (chain, chain))
            continue
        order, net, ending = [], start, None
        while True:
            found, port = next_stage(net)
            if port == "scan_out[%d]" % chain and not found:
                ending = port
                break
            if len(found) != 1 or found[0] in seen:
                break
            inst = found[0]
            seen.add(inst)
            order.append(inst)
            net = pin_nets.get((inst, "QN"))
        roots = {clock_root(inst) for inst in order}
        report(ending is not None and len(order) > 0,
               "scan chain %d: %d flops from scan_in[%d] to %s" % (chain, len(order), chain, ending or "a break"))
        report(len(roots) == 1 and None not in roots, "scan chain %d: clock domains %s" % (chain, sorted(map(str, roots))))
        report(bool(order) and not SYNCHRONIZER_FIRST.search(order[-1]),
               "scan chain %d: ends on %s" % (chain, order[-1] if order else "nothing"))
    extra = pin_nets.get(("PIN", "scan_in[%d]" % chains))
    report(extra is None, "scan: exactly %d chains" % chains)
    missing = flops - seen
    report(bool(flops) and not missing,
           "scan: %d of %d scan flops on a chain%s" % (len(seen & flops), len(flops), (" (missing " + ", ".join(sorted(missing)[:5]) + ")") if missing else ""))
    report(not (spare_flops & seen), "scan: %d spare flops, %d on a chain" % (len(spare_flops), len(spare_flops & seen)))
    enables = {pin_nets.get((name, "SE")) for name in flops}
    bad = [net for net in enables if net is None or not reaches_port(net, "scan_en", loads, pin_nets, components)]
    report(not bad, "scan: every SE pin on scan_en")
    gates = [name for name, entry in components.items() if entry[0].startswith("ICG")]
    bad = [name for name in gates if not reaches_port(pin_nets.get((name, "SE")), "scan_en", loads, pin_nets, components)]
    report(not bad, "scan: %d clock gates, %d with SE off scan_en" % (len(gates), len(bad)))


def reaches_port(net, port, loads, pin_nets, components):
    """Whether a net carries the port's value, through buffers and pairs of inverters."""
    inverted = False
    for _ in range(64):
        if ("PIN", port) in loads.get(net, []):
            return not inverted
        drivers = [owner for owner, pin in loads.get(net, []) if owner != "PIN" and pin == "Y"
                   and components.get(owner, ("",))[0].startswith(("BUF", "HB", "INV"))]
        if len(drivers) != 1:
            return False
        inverted ^= components[drivers[0]][0].startswith("INV")
        net = pin_nets.get((drivers[0], "A"))
    return False


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed rdm_part")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "part", "settings.tcl"))
    arguments = parser.parse_args()
    try:
        check(arguments.def_file, arguments.settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(False, "check could not run: %s" % error)
    if failures:
        print("check_floorplan: %d failed" % len(failures))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
