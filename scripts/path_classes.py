#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# What limits each path of the worst-path reports
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

CLASSES = ("accumulator loop", "multiplier tree", "select fan-out", "SRAM", "port", "clock tree", "other")

# Register suffixes of synthesis, such as $_DFF_P_ or $_DFFE_PP_
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+?_(?=/|$)")

SELECT = re.compile(r"^u_mul\.select_copy\[")
TREE = re.compile(r"^u_mul\.(g_link\[\d+\]\.g_row\[\d+\]\.g_stage\.stored|tree_sum|tree_carry)\[")
ACCUMULATOR = re.compile(r"^u_mul\.acc_(sum|carry)\[")
SRAM_CELL = re.compile(r"^fakeram")
GATE_CELL = re.compile(r"^ICG")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

TITLE = re.compile(r"^Worst (setup|hold) paths, mode (\w+), corner (\w+)$")
HEADER = re.compile(r"^(Layout|Parasitics|Constraints|Paths)\s+(.+)$")
PATH = re.compile(r"^Path (\d+)$")
FIELD = re.compile(r"^  (Slack|Group|Start|End|Launch|Capture|Pessimism|Margin|Data)\s+(.+)$")
STAGE = re.compile(r"^  Stage\s+(cell|net|port)\s+(-?[\d.]+) ps\s+(-?[\d.]+) %\s+(.+)$")
POINT = re.compile(r"^(\S+) \((input port|output port|[A-Za-z]\w*)\)$")
CLOCK = re.compile(r"^(none|(\S+) at port|(\S+) (-?[\d.]+) ps)$")
TIME = re.compile(r"^(-?[\d.]+) ps$")
DATA = re.compile(r"^(-?[\d.]+) ps, (\d+) stages, (\d+) largest (-?[\d.]+) %$")
PATHS = re.compile(r"^(\d+) worst endpoints")

REQUIRED = ("Slack", "Group", "Start", "End", "Launch", "Capture", "Pessimism", "Margin", "Data")


def parse_field(key, value, where):
    if key in ("Start", "End"):
        match = POINT.match(value)
        if not match:
            raise ReportError("%s: cannot read the point '%s'" % (where, value))
        return {"pin": match.group(1), "cell": match.group(2)}
    if key in ("Launch", "Capture"):
        match = CLOCK.match(value)
        if not match:
            raise ReportError("%s: cannot read the clock '%s'" % (where, value))
        if match.group(1) == "none":
            return None
        if match.group(2):
            return {"clock": match.group(2), "latency": None}
        return {"clock": match.group(3), "latency": float(match.group(4))}
    if key in ("Slack", "Pessimism", "Margin"):
        match = TIME.match(value)
        if not match:
            raise ReportError("%s: cannot read the time '%s'" % (where, value))
        return float(match.group(1))
    if key == "Data":
        match = DATA.match(value)
        if not match:
            raise ReportError("%s: cannot read the data delay '%s'" % (where, value))
        return {"delay": float(match.group(1)), "stages": int(match.group(2))}
    return value


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError("cannot read %s" % path)
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines:
        raise ReportError("%s is empty" % path)
    title = TITLE.match(lines[0])
    if not title:
        raise ReportError("%s:1: not a worst-path report" % path)
    report = {"file": path, "kind": title.group(1), "mode": title.group(2), "corner": title.group(3),
              "paths": [], "expected": None}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        where = "%s:%d" % (path, number)
        if not line.strip():
            continue
        header = HEADER.match(line)
        path_line = PATH.match(line)
        field = FIELD.match(line)
        stage = STAGE.match(line)
        if header and current is None:
            if header.group(1) == "Paths":
                count = PATHS.match(header.group(2))
                if not count:
                    raise ReportError("%s: cannot read the path count" % where)
                report["expected"] = int(count.group(1))
        elif path_line:
            current = {"number": int(path_line.group(1)), "stages": []}
            report["paths"].append(current)
        elif field and current is not None:
            current[field.group(1)] = parse_field(field.group(1), field.group(2), where)
        elif stage and current is not None:
            current["stages"].append({"kind": stage.group(1), "delay": float(stage.group(2)),
                                      "share": float(stage.group(3)), "label": stage.group(4)})
        else:
            raise ReportError("%s: unexpected line '%s'" % (where, line))

    if report["expected"] is None:
        raise ReportError("%s: no path count in the header" % path)
    if len(report["paths"]) != report["expected"]:
        raise ReportError("%s: %d paths, the header names %d" % (path, len(report["paths"]), report["expected"]))
    for entry in report["paths"]:
        missing = [key for key in REQUIRED if key not in entry]
        if missing:
            raise ReportError("%s: path %d lacks %s" % (path, entry["number"], ", ".join(missing)))
        if not entry["stages"]:
            raise ReportError("%s: path %d lists no stage" % (path, entry["number"]))
    return report


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def plain(pin):
    return REGISTER_SUFFIX.sub("", pin)


def unit(pin):
    name = plain(pin)
    return name.split(".")[0] if name.startswith("u_") else "top"


def adverse_skew(kind, path):
    """Skew against the check once the common-path pessimism is removed, or
    None where the two ends do not share a clock."""
    launch, capture = path["Launch"], path["Capture"]
    if not launch or not capture or launch["latency"] is None or capture["latency"] is None:
        return None
    if launch["clock"] != capture["clock"]:
        return None
    skew = launch["latency"] - capture["latency"]
    if kind == "hold":
        skew = -skew
    return skew - abs(path["Pessimism"])


def logic_class(start, end):
    """Class of a register-to-register path by the names of its registers."""
    start_name, end_name = plain(start["pin"]), plain(end["pin"])
    if end_name.endswith("/SI"):
        units = {unit(start_name), unit(end_name)}
        return "other", "scan link " + ("within %s" % units.pop() if len(units) == 1 else
                                        "%s to %s" % (unit(start_name), unit(end_name)))
    if SELECT.match(start_name):
        return "select fan-out", "select register to %s" % ("tree stage" if TREE.match(end_name) else unit(end_name))
    if TREE.match(end_name):
        return "multiplier tree", "into a tree stage"
    if ACCUMULATOR.match(end_name):
        if ACCUMULATOR.match(start_name):
            return "accumulator loop", "accumulator to accumulator"
        return "accumulator loop", "%s to accumulator" % ("tree sum" if TREE.match(start_name) else unit(start_name))
    if GATE_CELL.match(end["cell"]):
        return "clock tree", "enable of clock gate %s" % end_name.rsplit("/", 1)[0]
    return "other", "%s to %s" % (unit(start_name), unit(end_name))


def classify(kind, path, skew_limit):
    """Class and basis of a path, and the skew against it (or None)."""
    start, end = path["Start"], path["End"]
    skew = adverse_skew(kind, path)
    if start["cell"] == "input port":
        return "port", "input budget of %s" % start["pin"], skew
    if end["cell"] == "output port":
        return "port", "output budget of %s" % end["pin"], skew
    if SRAM_CELL.match(start["cell"]):
        return "SRAM", "read from %s" % start["pin"].rsplit("/", 1)[0], skew
    if SRAM_CELL.match(end["cell"]):
        return "SRAM", "%s of %s" % (end["pin"].rsplit("/", 1)[1], end["pin"].rsplit("/", 1)[0]), skew
    name, basis = logic_class(start, end)
    if skew is not None and skew >= skew_limit:
        return "clock tree", "skew over %.0f ps, %s path" % (skew_limit, name), skew
    return name, basis, skew


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def short(pin):
    name = plain(pin)
    return name if name.endswith(("/SI", "/SE")) or "/" not in name else name.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Classify the paths of worst-path reports")
    parser.add_argument("reports", nargs="+", help="reports written by scripts/worst_paths.tcl")
    parser.add_argument("--skew", type=float, default=25.0,
                        help="skew against a path, in ps, from which the clock tree is taken to limit it")
    arguments = parser.parse_args()

    try:
        reports = [read_report(path) for path in arguments.reports]
    except ReportError as error:
        print("path classes: %s" % error)
        return 2

    totals = Counter()
    for report in reports:
        print("Worst %s paths, mode %s, corner %s (%s)" % (report["kind"], report["mode"], report["corner"],
                                                          os.path.basename(report["file"])))
        rule = "-" * 120
        print(rule)
        print("%-2s %7s %6s %7s  %-16s %-40s %s" % ("#", "Slack", "Skew", "Data", "Class", "Basis", "Start -> end"))
        print(rule)
        for path in report["paths"]:
            name, basis, skew = classify(report["kind"], path, arguments.skew)
            totals[(report["kind"], name)] += 1
            print("%-2d %7.1f %6s %7.1f  %-16s %-40s %s -> %s" % (
                path["number"], path["Slack"], "-" if skew is None else "%.1f" % skew, path["Data"]["delay"],
                name, basis, short(path["Start"]["pin"]), short(path["End"]["pin"])))
        print(rule)
        print()

    for kind in ("setup", "hold"):
        counts = ["%s %d" % (name, totals[(kind, name)]) for name in CLASSES if totals[(kind, name)]]
        if counts:
            print("%s paths by class: %s" % (kind.capitalize(), ", ".join(counts)))
    print("Times in ps. Skew is the clock skew against the check, less the common-path pessimism.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
