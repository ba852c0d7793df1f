#!/usr/bin/env python3
"""Writes the bad levels that make spare-map-bad gives to scripts/spare_map.py."""

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
KINDS = os.path.join(HERE, "..", "..", "..", "flow", "spares.tcl")
AREAS = {"INVx2": 0.0583, "NAND2x1": 0.0875, "NOR2x1": 0.0875, "AOI21x1": 0.1166, "OAI21x1": 0.1166,
         "AOI22x1": 0.1458, "OAI22x1": 0.1458, "XOR2x2": 0.1604, "XNOR2x2": 0.1604, "BUFx4": 0.1021,
         "AND2x2": 0.0875, "SDFHx1": 0.3645, "TIEHIx1": 0.0437, "TIELOx1": 0.0437}
INPUTS = {"INVx2": "A", "NAND2x1": "A B", "NOR2x1": "A B", "AOI21x1": "A1 A2 B", "OAI21x1": "A1 A2 B",
          "AOI22x1": "A1 A2 B1 B2", "OAI22x1": "A1 A2 B1 B2", "XOR2x2": "A B", "XNOR2x2": "A B",
          "BUFx4": "A", "AND2x2": "A B", "SDFHx1": "CLK D SE SI", "TIEHIx1": "", "TIELOx1": ""}
OUTPUTS = {"SDFHx1": "QN", "TIEHIx1": "H", "TIELOx1": "L"}


def kinds():
    with open(KINDS) as handle:
        words = re.search(r"set spare_kinds \{(.*?)\}", handle.read(), re.S).group(1).split()
    return list(zip(words[0::3], words[1::3], (int(count) for count in words[2::3])))


def level(skip_kind=None, far_cell=False, logic_input=False):
    lines = ["core\ttest"]
    x = 10.0
    for kind, cell, count in kinds() + [("tie", "TIELOx1", 1)]:
        if kind == skip_kind:
            continue
        for copy in range(count):
            name = "spare_c00_tie" if kind == "tie" else "spare_c00_%s_%d" % (kind, copy)
            master = cell + "_ASAP7_75t_R"
            lines.append("cell\t%s\t%s\tFIRM\t%.3f\t10.000\t%.4f" % (name, master, x, AREAS[cell]))
            x += 0.5
            for pin in INPUTS[cell].split():
                net, driver = "spare_c00_tie0", "TIELOx1_ASAP7_75t_R"
                if logic_input and name == "spare_c00_nand2_0" and pin == "A":
                    net, driver = "n1", "INVx1_ASAP7_75t_R"
                lines.append("pin\t%s\t%s\tINPUT\t%s\t%s\t0\t1" % (name, pin, net, driver))
            output = OUTPUTS.get(cell, "Y")
            if kind == "tie":
                lines.append("pin\t%s\tL\tOUTPUT\tspare_c00_tie0\t%s\t40\t1" % (name, master))
            else:
                lines.append("pin\t%s\t%s\tOUTPUT\t-\t-\t0\t1" % (name, output))
    # logic around the cluster, 160 um2 in all
    places = [(5.0, 5.0), (15.0, 5.0), (5.0, 15.0), (15.0, 15.0), (20.0, 20.0)]
    if far_cell:
        places.append((90.0, 90.0))
    for index, (px, py) in enumerate(places):
        lines.append("cell\tu%d\tINVx1_ASAP7_75t_R\tPLACED\t%.3f\t%.3f\t%.4f" % (index, px, py, 160.0 / len(places)))
    lines.append("cell\ttap0\tTAPCELL_ASAP7_75t_R\tFIRM\t95.000\t95.000\t0.0437")
    return "\n".join(lines) + "\n"


for name, text in (("missing_kind", level(skip_kind="xnor2")), ("far_cell", level(far_cell=True)),
                   ("logic_input", level(logic_input=True)), ("good", level())):
    with open(os.path.join(HERE, name + ".tsv"), "w") as handle:
        handle.write("# written by make_cases.py\n" + text)
