#!/usr/bin/env python3
# ============================================================================
# clock_loads.py
# Clock buffer loads against the cells' delay tables
# ============================================================================

import argparse
import gzip
import re
import sys


def fail(message):
    print("clock_loads: %s" % message)
    sys.exit(1)


# Smallest load of each cell's rising delay table
def table_starts(paths):
    starts = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = text.read()
        for match in re.finditer(r"\bcell \((\w+)\)", content):
            table = content.find("cell_rise", match.end())
            index = re.search(r'index_2\s*\(\s*"([^"]+)"', content[table:table + 1000])
            if index:
                starts[match.group(1)] = float(index.group(1).split(",")[0])
    return starts


def main():
    parser = argparse.ArgumentParser(description="Clock buffer loads against the cells' delay tables")
    parser.add_argument("loads", help="list written by clock_loads.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--listed", type=int, default=10, help="buffers to list, smallest share first")
    arguments = parser.parse_args()

    rows = []
    try:
        starts = table_starts(arguments.liberty)
        with open(arguments.loads) as text:
            lines = text.read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split()
        if len(words) != 4:
            fail("unparsed line: %s" % line.strip())
        name, master, pin_cap, wire_cap = words
        if master not in starts:
            fail("no delay table for %s" % master)
        load = float(pin_cap) + float(wire_cap)
        rows.append((load / starts[master], name, master, load, starts[master]))
    if not rows:
        fail("%s lists no clock buffer" % arguments.loads)

    under = sorted(row for row in rows if row[0] < 1.0)
    print("%d of %d clock buffers drive less than the smallest load of their delay table" % (len(under), len(rows)))
    print("%-42s %-24s %9s %9s %6s" % ("Buffer", "Cell", "Load (fF)", "Table", "Share"))
    for share, name, master, load, start in under[:arguments.listed]:
        print("%-42s %-24s %9.2f %9.2f %6.2f" % (name, master, load, start, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
