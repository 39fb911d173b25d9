#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Cell count, area and threshold mix of a netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
LEFS.append(os.path.join(PLATFORM, "lef", "fakeram7_64x21.lef"))

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(path, sizes):
    with open(path) as text:
        content = text.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    # Structural Verilog: an instance line starts with a known cell name.
    return [match for match in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", content, re.M) if match in sizes]


def main():
    parser = argparse.ArgumentParser(description="Cell count, area and threshold mix")
    parser.add_argument("netlist", help="structural Verilog or DEF")
    parser.add_argument("--label", default="", help="first column of the printed row")
    parser.add_argument("--max-slvt", type=float, default=0.32, help="largest SLVT share of cells")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + LEFS:
        if not os.path.isfile(path):
            print("vt_share: cannot read %s" % path)
            return 2

    sizes = cell_sizes(LEFS)
    masters = instances(arguments.netlist, sizes)
    flavours = Counter()
    area = 0.0
    for master in masters:
        area += sizes.get(master, 0.0)
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print("vt_share: no kit cells in %s" % arguments.netlist)
        return 2

    slvt = flavours["SL"] / cells
    shares = "  ".join("%s %.1f%%" % (FLAVOURS[tag], 100.0 * flavours[tag] / cells) for tag in ("L", "R", "SL"))
    print("%s cells %d  area %.1f um2  %s" % (arguments.label, cells, area, shares))
    if slvt > arguments.max_slvt:
        print("SLVT share %.1f%% is over %.0f%%" % (100 * slvt, 100 * arguments.max_slvt))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
