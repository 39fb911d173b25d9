#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Pin edges and bit alignment of the LEF abstract
# ============================================================================

import argparse
import os
import re
import sys

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
BITS = 128
EPSILON = 1e-6

# Edge and layer of each port, as flow/pins.tcl places them
EDGES = (
    ("west", "M4", re.compile(r"^(issue_\w+|kill|clk)(\[\d+\])?$")),
    ("east", "M4", re.compile(r"^result_\w+(\[\d+\])?$")),
    ("south", "M5", re.compile(r"^(reg_\w+|rst_n|test_mode|scan_\w+)(\[\d+\])?$")),
)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_pitch(path, layer):
    with open(path) as text:
        content = text.read()
    match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (layer, layer), content, re.M | re.S)
    if not match:
        raise Unreadable("%s: no layer %s" % (path, layer))
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(1), re.M)
    if not pitch:
        raise Unreadable("%s: layer %s has no PITCH" % (path, layer))
    return float(pitch.group(1))


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    closed = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            try:
                if keyword == "MACRO":
                    if macro is not None:
                        raise Unreadable("%s:%d: a second MACRO" % (path, number))
                    macro = words[1]
                elif keyword == "SIZE" and macro and pin is None:
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    pins[pin] = {"use": "SIGNAL", "shapes": []}
                elif pin is None:
                    if keyword == "END" and words[1:2] == [macro]:
                        closed = True
                    continue
                elif keyword == "USE":
                    pins[pin]["use"] = words[1]
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "LAYER" and in_port:
                    layer = words[1]
                elif keyword == "RECT" and in_port:
                    values = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
                    x0, y0, x1, y1 = values
                    pins[pin]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword in ("POLYGON", "PATH"):
                    raise Unreadable("%s:%d: %s shapes are not read" % (path, number, keyword))
                elif keyword == "END" and len(words) == 1:
                    in_port = False
                elif keyword == "END" and words[1] == pin:
                    pin = None
                    in_port = False
            except (IndexError, ValueError):
                raise Unreadable("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if macro is None or size is None:
        raise Unreadable("%s: no MACRO with a SIZE" % path)
    if not closed:
        raise Unreadable("%s: MACRO %s is not closed" % (path, macro))
    if not pins:
        raise Unreadable("%s: no PIN" % path)
    for name, entry in pins.items():
        if entry["use"] in ("SIGNAL", "CLOCK") and not entry["shapes"]:
            raise Unreadable("%s: pin %s has no RECT" % (path, name))
    return macro, size, pins


def read_ports(path, module):
    with open(path) as text:
        content = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    header = re.search(r"\bmodule\s+%s\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\(\s*(.*?)\)\s*;" % module,
                       content, re.S)
    if not header:
        raise Unreadable("%s: no port list of module %s" % (path, module))
    ports = []
    direction = None
    low = high = None
    for item in header.group(1).split(","):
        match = re.match(r"\s*(?:(input|output|inout)\s+)?(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                         item)
        if not match:
            raise Unreadable("%s: cannot read port '%s'" % (path, item.strip()))
        if match.group(1):
            direction = match.group(1)
            low = high = None
            if match.group(2):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
        name = match.group(4)
        if high is None:
            ports.append(name)
        else:
            ports.extend("%s[%d]" % (name, bit) for bit in range(low, high + 1))
    if not ports:
        raise Unreadable("%s: module %s has no ports" % (path, module))
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edges_of(shapes, size):
    width, height = size
    found = set()
    for _, x0, y0, x1, y1 in shapes:
        if abs(x0) < EPSILON:
            found.add("west")
        if abs(x1 - width) < EPSILON:
            found.add("east")
        if abs(y0) < EPSILON:
            found.add("south")
        if abs(y1 - height) < EPSILON:
            found.add("north")
    return found


def centre_y(shapes):
    return sum((y0 + y1) / 2 for _, _, y0, _, y1 in shapes) / len(shapes)


def check(lef, tech_lef, rtl, module):
    pitch = read_pitch(tech_lef, "M4")
    macro, size, pins = read_abstract(lef)
    ports = read_ports(rtl, module)
    failures = []

    print("%s: %s, %.3f x %.3f um, M4 pitch %.3f um" % (lef, macro, size[0], size[1], pitch))
    print()

    # Operand A and result pairs
    print("%-5s %12s %12s %12s %8s  %s" % ("Bit", "A y (um)", "Result y", "Offset", "Tracks", "Verdict"))
    worst = None
    for bit in range(BITS):
        a_name = "issue_operand_a[%d]" % bit
        result_name = "result_data[%d]" % bit
        missing = [name for name in (a_name, result_name) if name not in pins]
        if missing:
            print("%-5d %12s %12s %12s %8s  missing %s" % (bit, "-", "-", "-", "-", " ".join(missing)))
            failures.append("bit %d: missing %s" % (bit, " ".join(missing)))
            continue
        y_a = centre_y(pins[a_name]["shapes"])
        y_result = centre_y(pins[result_name]["shapes"])
        offset = y_result - y_a
        good = abs(offset) <= pitch + EPSILON
        print("%-5d %12.3f %12.3f %12.3f %8.2f  %s" % (bit, y_a, y_result, offset, offset / pitch,
                                                      "ok" if good else "FAIL"))
        if not good:
            failures.append("bit %d: result %.3f um from operand A" % (bit, offset))
        if worst is None or abs(offset) > abs(worst[1]):
            worst = (bit, offset)
    if worst:
        print("Worst pair: bit %d, %.3f um (%.2f tracks)" % (worst[0], worst[1], worst[1] / pitch))
    print()

    # Edges and layers
    counts = {}
    for name in ports:
        if name not in pins:
            failures.append("%s: no pin in the LEF" % name)
            continue
        rule = next(((edge, layer) for edge, layer, pattern in EDGES if pattern.match(name)), None)
        if rule is None:
            failures.append("%s: belongs to no edge" % name)
            continue
        edge, layer = rule
        shapes = pins[name]["shapes"]
        found = edges_of(shapes, size)
        layers = sorted({shape[0] for shape in shapes})
        if found != {edge}:
            failures.append("%s: on %s, not on the %s edge" % (name, "/".join(sorted(found)) or "no edge", edge))
        elif layers != [layer]:
            failures.append("%s: on layer %s, not %s" % (name, "/".join(layers), layer))
        else:
            counts[edge] = counts.get(edge, 0) + 1
    extra = sorted(name for name, entry in pins.items()
                   if entry["use"] in ("SIGNAL", "CLOCK") and name not in ports)
    for name in extra:
        failures.append("%s: in the LEF but not a port of %s" % (name, module))
    for edge, layer, _ in EDGES:
        print("%-6s %-3s %4d pins in place" % (edge, layer, counts.get(edge, 0)))
    print("ports %d, signal pins in the LEF %d" % (len(ports), sum(1 for entry in pins.values()
                                                                 if entry["use"] in ("SIGNAL", "CLOCK"))))
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin edges and bit alignment of the LEF abstract")
    parser.add_argument("lef", help="LEF abstract of the macro")
    parser.add_argument("--tech-lef", default=TECH_LEF, help="technology LEF with the M4 pitch")
    parser.add_argument("--rtl", default="rtl/dfdiv.sv", help="RTL with the port list")
    parser.add_argument("--module", default="dfdiv")
    arguments = parser.parse_args()

    try:
        failures = check(arguments.lef, arguments.tech_lef, arguments.rtl, arguments.module)
    except (OSError, Unreadable) as error:
        print("check_pins: %s" % error)
        print("PIN CHECK FAILED")
        return 2

    print()
    for failure in failures[:40]:
        print("  " + failure)
    if len(failures) > 40:
        print("  and %d more" % (len(failures) - 40))
    if failures:
        print("PIN CHECK FAILED (%d faults)" % len(failures))
        return 1
    print("PIN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
