#!/usr/bin/env python3
# ============================================================================
# cell_area.py
# Standard-cell area of a layout, physical cells aside
# ============================================================================

import argparse
import re
import sys

from cell_classes import LEFS, InputError, read_def, read_lefs

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="placed or routed DEF files")
args = parser.parse_args()

try:
    areas, _ = read_lefs(LEFS)
    for path in args.defs:
        components, _ = read_def(path)
        logic = physical = macros = 0.0
        count = 0
        for master in components.values():
            if master not in areas:
                raise InputError("%s: no LEF view of %s" % (path, master))
            if master.startswith("fakeram"):
                macros += areas[master]
            elif PHYSICAL.match(master):
                physical += areas[master]
            else:
                logic += areas[master]
                count += 1
        print("%s: standard cells %d, %.1f um2; fill, decap, taps and endcaps %.1f um2; SRAMs %.1f um2"
              % (path, count, logic, physical, macros))
except InputError as error:
    sys.exit("cell_area: %s" % error)
