#!/usr/bin/env python3
# ============================================================================
# check_insertion.py
# Clock insertion of the timing models over the slew range
# ============================================================================

import argparse
import re
import sys

CLOCKS = ["clk", "reg_clk"]
PATHS = [("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")]
EDGES = ["rise", "fall"]


def fail(message):
    print("check_insertion: %s" % message)
    print("INSERTION CHECK FAILED")
    sys.exit(1)


def block_at(content, start):
    depth = 0
    for position in range(content.index("{", start), len(content)):
        if content[position] == "{":
            depth += 1
        elif content[position] == "}":
            depth -= 1
            if depth == 0:
                return content[start:position + 1]
    fail("unbalanced braces after offset %d" % start)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


# ----------------------------------------------------------------------------
# Clock tree paths of one model
# ----------------------------------------------------------------------------

def tree_paths(path):
    with open(path) as text:
        content = text.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", content):
        block = block_at(content, match.start())
        index = re.search(r'index_1\("([^"]+)"\)', block)
        if index:
            templates[match.group(1)] = numbers(index.group(1))

    found = {}
    for clock in CLOCKS:
        match = re.search(r'pin\("%s"\)\s*\{' % clock, content)
        if not match:
            fail("%s has no pin %s" % (path, clock))
        pin = block_at(content, match.start())
        for timing in re.finditer(r"timing\(\)\s*\{", pin):
            group = block_at(pin, timing.start())
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind or kind.group(1) not in dict(PATHS):
                continue
            for edge in EDGES:
                table = re.search(r"cell_%s\((\w+)\)\s*\{\s*values\(([^)]*)\)" % edge, group)
                if not table or table.group(1) not in templates:
                    fail("%s: %s %s has no %s table with a known template" % (path, clock, kind.group(1), edge))
                index, values = templates[table.group(1)], numbers(table.group(2))
                if len(index) != len(values):
                    fail("%s: %s %s has %d values for %d slews" % (path, clock, kind.group(1), len(values), len(index)))
                found[(clock, kind.group(1), edge)] = (index, values)
        for kind, _ in PATHS:
            for edge in EDGES:
                if (clock, kind, edge) not in found:
                    fail("%s: pin %s has no %s %s table" % (path, clock, kind, edge))
    return found


# Linear in the slew between the table's points, as a timer reads it
def at_slew(index, values, slew):
    if slew < index[0] or slew > index[-1]:
        fail("slew %g ps lies outside the table (%g to %g ps)" % (slew, index[0], index[-1]))
    for position in range(1, len(index)):
        if slew <= index[position]:
            share = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock insertion of the timing models over the slew range")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--judge", required=True, help="corner whose insertion must lie in the window")
    parser.add_argument("--window", nargs=2, type=float, default=[305.0, 375.0])
    parser.add_argument("--slews", nargs="+", type=float, default=[10.0, 40.0, 50.0])
    arguments = parser.parse_args()

    corners = dict(arguments.liberty)
    if arguments.judge not in corners:
        fail("no model is given for corner %s" % arguments.judge)
    low, high = arguments.window

    failed = False
    rule = "-" * 84
    print(rule)
    print("%-8s %-6s %10s %10s %10s %10s %10s  %s" % ("Clock", "Corner", "Slew (ps)", "Rise min", "Rise max",
                                                   "Fall min", "Fall max", "Verdict (rise)"))
    print(rule)
    for corner, path in arguments.liberty:
        paths = tree_paths(path)
        for clock in CLOCKS:
            for slew in arguments.slews:
                times = [at_slew(*paths[(clock, kind, edge)], slew) for edge in EDGES for kind, _ in PATHS]
                earliest, latest = times[0], times[1]
                verdict = "reported"
                if corner == arguments.judge:
                    verdict = "ok" if low <= earliest and latest <= high else "outside %g to %g" % (low, high)
                    failed |= verdict != "ok"
                print("%-8s %-6s %10g %10.1f %10.1f %10.1f %10.1f  %s" % (clock, corner, slew, *times, verdict))
    print(rule)
    print("Clock tree paths, read linearly between the models' slew points. Every register and SRAM")
    print("captures on the rising edge, which alone is judged; the falling paths are reported.")
    if failed:
        print("INSERTION CHECK FAILED")
        return 1
    print("INSERTION CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
