#!/usr/bin/env python3
"""Writes three broken copies of a routed DEF, one for each of the own layout checks.

vt.def      every LVT cell swapped for its SLVT twin (Vt mix must fail)
route.def   the wires of the first signal net taken off, its connections kept (route check must fail)
supply.def  the supply vias between M5 and M6 taken off (supply check must fail)
keepout.def one signal wire drawn on M4 across the keep-out (floorplan check must fail)
"""
import re
import sys
from pathlib import Path


def main(source, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    section = None
    cut_net = None
    in_cut_net = False
    crossing_net = None
    dropped_vias = 0
    with open(source) as layout, open(folder / "vt.def", "w") as vt, \
            open(folder / "route.def", "w") as route, open(folder / "supply.def", "w") as supply, \
            open(folder / "keepout.def", "w") as keepout:
        for line in layout:
            if line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None

            # Thresholds
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                vt.write(re.sub(r"(_ASAP7_75t)_L\b", r"\1_SL", line))
            else:
                vt.write(line)

            # Signal wires
            route_line = line
            if section == "NETS" and line.startswith("    - "):
                in_cut_net = cut_net is None and "+ USE SIGNAL" in line
                if in_cut_net:
                    cut_net = line.split()[1]
            if in_cut_net and line.lstrip().startswith(("+ ROUTED", "NEW")):
                route_line = "      ;\n" if line.rstrip().endswith(";") else None
            if route_line is not None:
                route.write(route_line)

            # Keep-out crossing, in DEF units of 1 nm at 220 to 240 um across and 80 um up
            keepout.write(line)
            if section == "NETS" and crossing_net is None and line.lstrip().startswith("+ ROUTED"):
                crossing_net = True
                keepout.write("      NEW M4 ( 220000 80000 ) ( 240000 * )\n")

            # Supply vias
            if section == "SPECIALNETS" and re.match(r"\s+NEW M5 .* via5_6_", line):
                dropped_vias += 1
            else:
                supply.write(line)

    if cut_net is None or dropped_vias == 0 or crossing_net is None:
        sys.exit("bad_layout: the DEF has no routed signal net or no M5-M6 supply vias to take off")
    print(f"route.def: the wires of {cut_net} taken off")
    print(f"supply.def: {dropped_vias} M5-M6 supply via lines taken off")
    print("keepout.def: one M4 wire drawn across the keep-out")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bad_layout.py ROUTED_DEF FOLDER")
    main(sys.argv[1], sys.argv[2])
