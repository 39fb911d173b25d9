#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of the final layout by cell class
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes
from cell_classes import BUFFER, InputError

# Cells of the ECO stages, which the layout classes do not name. The
# register-port patch gives each input port a buffer of its own
# (eco_port_*), the coupling stage puts strong buffers beside drivers, and
# both refill the rows they opened.
EXTRA_RULES = [
    ("port buffers", r"^eco_port_", BUFFER),
    ("coupling repair", r"^coupling_buffer\d+$", BUFFER),
    ("fill", r"^(ECO|COUPLING)_FILLER_", r"^FILLER"),
    ("decap", r"^(ECO|COUPLING)_FILLER_", r"^DECAP"),
]
EXTRA_RULES = [(name, re.compile(pattern), re.compile(master)) for name, pattern, master in EXTRA_RULES]

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
PHYSICAL_MASTER = re.compile(r"^(TIE|TAPCELL|FILLER|DECAP)")
PHYSICAL = {"ties", "taps", "endcaps", "fill", "decap"}
VT = re.compile(r"_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

TOP = "top level (no unit)"
SEVERAL = "several units"
UNLOADED = "no load"

# Rows of the class table: group, class
ROWS = [
    ("clock network", "tree buffers, trunks, spines, feeds"),
    ("clock network", "clock gates (ICG)"),
    ("clock network", "register clock pins"),
    ("clock network", "SRAM clock pins"),
    ("registers", "registers, rest"),
    ("logic", "combinational logic"),
    ("hold buffers", "hold, scan links"),
    ("hold buffers", "hold, behind input ports"),
    ("hold buffers", "hold, other"),
    ("repair", "setup repair, buffers"),
    ("repair", "setup repair, logic"),
    ("repair", "design-rule repair"),
    ("repair", "coupling repair"),
    ("ports", "port buffers"),
    ("physical", "ties, fill, taps, decap"),
    ("SRAM", "SRAM, Liberty part"),
    ("SRAM", "SRAM, stated figure"),
]
COLUMNS = ("internal", "switching", "leakage", "total")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_powers(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW and the
    design line of the timer."""
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    powers, design = {}, None
    with open(path) as text:
        header = text.readline().split()
        if header[:2] != ["instance", "cell"]:
            raise InputError("%s: unexpected header %s" % (path, " ".join(header)))
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            values = tuple(1e3 * float(value) for value in fields[2:])
            if fields[0] == "#design":
                design = values
            else:
                powers[fields[0]] = (fields[1],) + values
    if design is None:
        raise InputError("%s has no design line, so it is incomplete" % path)
    if not powers:
        raise InputError("no instances in %s" % path)
    return powers, design


def read_pins(path):
    """components, nets and output pins per master, as cell_classes reads
    them from a DEF, and the input ports."""
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    components, nets, outputs, inputs = {}, defaultdict(list), defaultdict(set), set()
    with open(path) as text:
        text.readline()
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            instance, master, pin, direction, net = fields
            instance, net = cell_classes.unescape(instance), cell_classes.unescape(net)
            if instance == "PIN":
                nets[net].append(("PIN", pin))
                if direction == "INPUT":
                    inputs.add(net)
                continue
            components[instance] = master
            nets[net].append((instance, pin))
            if direction == "OUTPUT":
                outputs[master].add(pin)
    return components, dict(nets), outputs, inputs


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    with open(path) as text:
        return {line.strip() for line in text if line.strip()}


def stated_macro_power(path):
    """{master: mW} that sign-off adds to the Liberty power of each macro."""
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        raise InputError("%s gives no power.macro_mw" % path)
    return stated


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def layout_class(name, master):
    found = [rule[0] for rule in cell_classes.RULES + EXTRA_RULES if rule[1].search(name) and rule[2].search(master)]
    if len(found) > 1:
        raise InputError("%s (%s) matches %s" % (name, master, " and ".join(found)))
    return found[0] if found else None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP


def logic_units(components, nets, outputs, logic, ends):
    """{logic cell: unit} by the units of the registers, gates, SRAMs and
    output ports that its output reaches through logic."""
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(components[instance], ()):
                continue
            loads[net].append(instance)
    driven = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(components[instance], ()):
                driven[instance].append(net)

    reached = {}
    for start in logic:
        if start in reached:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            cell, done = stack.pop()
            if done:
                units = set()
                for net in driven[cell]:
                    for load in loads[net]:
                        if load == "PIN":
                            units.add(TOP)
                        elif load in logic:
                            units |= reached[load]
                        elif load in ends:
                            units.add(unit_of(load))
                reached[cell] = frozenset(units)
                active.discard(cell)
                continue
            if cell in reached:
                continue
            active.add(cell)
            stack.append((cell, True))
            for net in driven[cell]:
                for load in loads[net]:
                    if load in logic and load not in reached:
                        if load in active:
                            raise InputError("logic loop through %s and %s" % (cell, load))
                        stack.append((load, False))
    units = {}
    for cell in logic:
        found = reached[cell]
        units[cell] = UNLOADED if not found else next(iter(found)) if len(found) == 1 else SEVERAL
    return units


def hold_kinds(components, nets, outputs, inputs, holds, ports):
    """{hold buffer: kind}: a chain that ends at an SI pin is a scan link, one
    that starts at an input port, or at its port buffer, sits behind it."""
    targets = cell_classes.hold_targets(components, nets, outputs, holds)
    driver_of, input_of = {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in outputs.get(components[instance], ()):
                driver_of[net] = instance
            elif pin == "A":
                input_of[instance] = net

    def start(buffer):
        seen = set()
        while buffer in holds and buffer not in seen:
            seen.add(buffer)
            net = input_of.get(buffer)
            if net is None:
                return None
            if net in inputs:
                return "PIN"
            buffer = driver_of.get(net)
        if buffer in ports and input_of.get(buffer) in inputs:
            return "PIN"
        return buffer

    kinds, mixed = {}, 0
    for buffer in holds:
        ends = targets[buffer][1]
        scan = [end for end in ends if end[0] != "PIN" and end[1] == "SI"]
        if scan and len(scan) != len(ends):
            mixed += 1
        if scan:
            kinds[buffer] = "hold, scan links"
        elif start(buffer) == "PIN":
            kinds[buffer] = "hold, behind input ports"
        else:
            kinds[buffer] = "hold, other"
    return kinds, mixed


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def add(table, key, values, count=1):
    row = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
    for index in range(4):
        row[index] += values[index]
    row[4] += count


def format_table(title, heading, rows, width=34):
    rule = "-" * (width + 61)
    lines = [title, rule, ("%-" + str(width) + "s %11s %11s %11s %11s %9s") % ((heading,) + COLUMNS + ("cells",)),
             ("%-" + str(width) + "s %11s %11s %11s %11s %9s") % ("", "mW", "mW", "mW", "mW", ""), rule]
    for label, row in rows:
        if label is None:
            lines.append(rule)
            continue
        count = "" if row[4] is None else "%d" % row[4]
        lines.append(("%-" + str(width) + "s %11.4f %11.4f %11.4f %11.4f %9s") % ((label,) + tuple(row[:4]) + (count,)))
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of the final layout by cell class")
    parser.add_argument("folder", help="folder of the timer's tables (instances_CORNER.tsv, clock_tt.tsv, pins.tsv)")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--reference", help="sign-off report.json whose figures.power_mw the classes must meet")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed miss of the reference (%%)")
    parser.add_argument("--corners", nargs="*", default=["ss", "ff"], help="further corners for leakage")
    parser.add_argument("--command", default="", help="command line for the header of the report")
    parser.add_argument("--inputs", default="", help="inputs for the header of the report")
    parser.add_argument("-o", "--output", help="report to write")
    arguments = parser.parse_args()

    folder = arguments.folder
    try:
        powers, design = read_powers(os.path.join(folder, "instances_tt.tsv"))
        clock_powers, clock_design = read_powers(os.path.join(folder, "clock_tt.tsv"))
        components, nets, outputs, inputs = read_pins(os.path.join(folder, "pins.tsv"))
        clock_nets = {cell_classes.unescape(net) for net in read_lines(os.path.join(folder, "clock_nets.txt"))}
        missing = read_lines(os.path.join(folder, "unannotated_tt.txt"))
        stated = stated_macro_power(arguments.limits)
        corners = {corner: read_powers(os.path.join(folder, "instances_%s.tsv" % corner))
                   for corner in arguments.corners}
        reference = None
        if arguments.reference:
            if not os.path.isfile(arguments.reference):
                raise InputError("cannot read %s" % arguments.reference)
            with open(arguments.reference) as text:
                reference = json.load(text)["figures"]["power_mw"]
    except (InputError, KeyError, ValueError) as error:
        print("power breakdown: %s" % error)
        return 2

    failures = []

    # Inputs against each other
    if missing:
        failures.append("%d pins have no activity, such as %s" % (len(missing), sorted(missing)[0]))
    # Cells without signal pins (fill, taps) are in the power tables only.
    listed = set(components)
    if not listed <= set(powers):
        failures.append("the TT table lists %d instances and lacks %d of the %d connected ones"
                        % (len(powers), len(listed - set(powers)), len(listed)))
    for label, table in [("clock pass", clock_powers)] + [(corner.upper(), corners[corner][0]) for corner in corners]:
        if set(table) != set(powers):
            failures.append("the %s table lists %d instances, the TT table %d, and they differ in %d"
                            % (label, len(table), len(powers), len(set(table) ^ set(powers))))
    for name, values in powers.items():
        components.setdefault(name, values[0])

    # Classes of the instances
    try:
        classes = {name: layout_class(name, master) for name, master in components.items()}
    except InputError as error:
        print("power breakdown: %s" % error)
        return 2
    traced = cell_classes.clock_cells(components, nets, outputs)
    for name in sorted(traced):
        if classes[name] != "clock tree" and not GATE.search(components[name]):
            failures.append("%s (%s) sits on a clock net but is no tree cell or clock gate" % (name, components[name]))
    for name, found in classes.items():
        if found == "clock tree" and name not in traced:
            failures.append("%s is named as a clock tree cell but takes no clock" % name)
    traced_nets = {net for net, pins in nets.items()
                   if any(instance == "PIN" and pin in cell_classes.CLOCK_PORTS for instance, pin in pins)}
    driven = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(components[instance], ()):
                driven[instance].append(net)
    for name in traced:
        traced_nets.update(driven[name])
    if traced_nets != clock_nets:
        failures.append("the clock pass held %d clock nets, the trace finds %d"
                        % (len(clock_nets), len(traced_nets)))

    registers = {name for name, master in components.items() if classes[name] is None and REGISTER.search(master)}
    gates = {name for name, master in components.items() if classes[name] is None and GATE.search(master)}
    srams = {name for name, master in components.items() if classes[name] is None and SRAM.search(master)}
    logic = {name for name in components if classes[name] is None} - registers - gates - srams
    for name in sorted(logic):
        if PHYSICAL_MASTER.search(components[name]):
            failures.append("%s (%s) is a physical cell under a name of no class" % (name, components[name]))
            break
    holds = {name for name, found in classes.items() if found == "hold buffers"}
    ports = {name for name, found in classes.items() if found == "port buffers"}
    combinational = logic | {name for name, found in classes.items()
                             if found is not None and found not in PHYSICAL and found != "clock tree"}
    try:
        units = logic_units(components, nets, outputs, combinational, registers | gates | srams)
    except InputError as error:
        print("power breakdown: %s" % error)
        return 2
    kinds, mixed = hold_kinds(components, nets, outputs, inputs, holds, ports)

    # Power by class
    # A register or SRAM row of the split holds its internal power, the
    # clock pin's part, the rest, and its switching in the clock pass.
    table, unit_table, clock_split = {}, {}, {}
    for name, master in components.items():
        values = powers.get(name, (master, 0.0, 0.0, 0.0, 0.0))[1:]
        clock_values = clock_powers.get(name, (master, 0.0, 0.0, 0.0, 0.0))[1:]
        found = classes[name]
        if name in registers or name in srams:
            pin = (clock_values[0], 0.0, 0.0, clock_values[0])
            rest = tuple(values[index] - pin[index] for index in range(4))
            owner = "register" if name in registers else "SRAM"
            add(table, owner + " clock pins", pin)
            add(table, "registers, rest" if name in registers else "SRAM, Liberty part", rest)
            add(clock_split, owner, (values[0], pin[0], rest[0], clock_values[1]))
            if name in srams:
                if master not in stated:
                    failures.append("no stated power for %s in %s" % (master, arguments.limits))
                else:
                    add(table, "SRAM, stated figure", (stated[master], 0.0, 0.0, stated[master]))
        elif name in gates:
            add(table, "clock gates (ICG)", values)
        elif found == "clock tree":
            add(table, "tree buffers, trunks, spines, feeds", values)
        elif found in PHYSICAL:
            add(table, "ties, fill, taps, decap", values)
        elif found == "hold buffers":
            add(table, kinds[name], values)
        elif found is None:
            add(table, "combinational logic", values)
            add(unit_table, units[name], values)
        else:
            add(table, found, values)
        if name not in registers and name not in srams and name not in gates and found != "clock tree":
            add(clock_split, "still", clock_values[:2] + (0.0, 0.0))

    # The clock pin and stated rows own no cells of their own.
    for label in ("register clock pins", "SRAM clock pins", "SRAM, stated figure"):
        if label in table:
            table[label][4] = None

    # Sums
    classes_total = sum(row[3] for row in table.values())
    liberty_total = sum(values[4] for values in powers.values())
    stated_total = table.get("SRAM, stated figure", [0.0] * 5)[3]
    if abs(liberty_total - design[3]) > 1e-6 * max(1.0, design[3]):
        failures.append("the instances add up to %.4f mW, the timer's design total is %.4f mW"
                        % (liberty_total, design[3]))
    if abs(classes_total - stated_total - design[3]) > 1e-6 * max(1.0, design[3]):
        failures.append("the classes add up to %.4f mW without the stated SRAM figure, the timer's total is %.4f mW"
                        % (classes_total - stated_total, design[3]))
    miss = None
    if reference is not None:
        miss = 100.0 * (classes_total - reference) / reference
        if abs(miss) > arguments.tolerance:
            failures.append("the classes add up to %.3f mW, %.2f %% off the sign-off figure of %.3f mW"
                            % (classes_total, miss, reference))
    still = clock_split.get("still", [0.0] * 5)
    if still[0] + still[1] > 1e-4:
        failures.append("cells off the clock network draw %.5f mW in the clock pass" % (still[0] + still[1]))
    if clock_split.get("register", [0.0] * 5)[3] > 1e-6:
        failures.append("registers switch their outputs in the clock pass")

    # Leakage by flavour
    leakage = {}
    for corner, (table_of_corner, _) in [("tt", (powers, design))] + list(corners.items()):
        for name, values in table_of_corner.items():
            master = values[0]
            if SRAM.search(master):
                flavour = "SRAM (typical view)"
            else:
                match = VT.search(master)
                flavour = VT_NAMES[match.group(1)] if match else "other"
            leakage.setdefault(flavour, {}).setdefault(corner, 0.0)
            leakage[flavour][corner] += values[3]

    # Report
    lines = []
    if arguments.command:
        lines.append("# Generated file, do not edit. Written by: %s" % arguments.command)
    if arguments.inputs:
        lines.append("# Inputs: %s" % arguments.inputs)
    lines.append("")
    rows = []
    group = None
    for row_group, label in ROWS:
        if group is not None and row_group != group:
            rows.append((None, None))
        group = row_group
        rows.append((label, table.get(label, [0.0, 0.0, 0.0, 0.0, 0])))
    standard = [sum(table[label][index] for label in table if not label.startswith("SRAM")) for index in range(4)]
    standard.append(sum(table[label][4] or 0 for label in table if not label.startswith("SRAM")))
    total = [sum(row[index] or 0 for row in table.values()) for index in range(5)]
    rows += [(None, None), ("standard cells", standard), ("total", total)]
    lines += format_table("Power by class at TT over the workload window", "Class", rows)
    lines.append("The clock pin rows hold the internal power of the register and SRAM clock pins, taken from a")
    lines.append("second pass in which only the clock nets switch. Their cells are counted under registers and SRAM.")
    if reference is not None:
        lines.append("Sign-off figure %.3f mW, classes %.3f mW, difference %+.3f %%." % (reference, classes_total, miss))
    lines.append("")

    register_split = clock_split.get("register", [0.0] * 5)
    sram_split = clock_split.get("SRAM", [0.0] * 5)
    lines.append("Internal power of the registers and SRAMs, split at the clock pin")
    rule = "-" * 70
    lines.append(rule)
    lines.append("%-24s %11s %11s %11s %9s" % ("Cells", "all (mW)", "clock pin", "rest", "cells"))
    lines.append(rule)
    for label, split in (("registers", register_split), ("SRAMs", sram_split)):
        lines.append("%-24s %11.4f %11.4f %11.4f %9d" % (label, split[0], split[1], split[2], split[4]))
    lines.append(rule)
    lines.append("Cells off the clock network draw %.6f mW internal and %.6f mW switching power in the clock pass."
                 % (still[0], still[1]))
    lines.append("")

    unit_rows = sorted(unit_table.items(), key=lambda item: -item[1][3])
    lines += format_table("Combinational logic by unit, from the registers, clock gates, SRAMs and output ports"
                          " that each cell reaches", "Unit", unit_rows)
    lines.append("")

    corner_names = ["tt"] + list(corners)
    lines.append("Leakage by threshold flavour (mW)")
    rule = "-" * (24 + 12 * len(corner_names))
    lines.append(rule)
    lines.append("%-24s" % "Flavour" + "".join("%12s" % corner.upper() for corner in corner_names))
    lines.append(rule)
    order = ["RVT", "LVT", "SLVT", "other"]
    for flavour in order:
        if flavour in leakage:
            lines.append("%-24s" % flavour + "".join("%12.4f" % leakage[flavour].get(corner, 0.0)
                                                      for corner in corner_names))
    lines.append("%-24s" % "standard cells" + "".join(
        "%12.4f" % sum(leakage[flavour].get(corner, 0.0) for flavour in order if flavour in leakage)
        for corner in corner_names))
    sram_leakage = leakage.get("SRAM (typical view)", {}).get("tt", 0.0)
    lines.append("%-24s" % "SRAM (typical view)" + "".join("%12.4f" % sram_leakage for _ in corner_names))
    lines.append(rule)
    lines.append("The SRAM has a typical view only, so its leakage is the TT figure at every corner.")
    lines.append("")

    hold_count = len(holds)
    lines.append("Hold buffers: %d, of which %d end at an SI pin and at other pins too." % (hold_count, mixed))
    if failures:
        lines.append("")
        lines.append("Failed checks:")
        lines += ["  " + failure for failure in failures]

    text = "\n".join(lines) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as report:
            report.write(text)

    print("Power at TT: %.3f mW in all, %.3f mW standard cells, %.3f mW SRAMs (%.3f Liberty, %.3f stated)"
          % (total[3], standard[3], total[3] - standard[3], table.get("SRAM, Liberty part", [0] * 5)[3]
             + table.get("SRAM clock pins", [0] * 5)[3], stated_total))
    print("Clock network %.3f mW, registers %.3f mW, combinational logic %.3f mW"
          % (sum(table.get(label, [0] * 5)[3] for group_name, label in ROWS if group_name == "clock network"),
             table.get("registers, rest", [0] * 5)[3], table.get("combinational logic", [0] * 5)[3]))
    if reference is not None:
        print("Sign-off figure %.3f mW, difference %+.3f %%" % (reference, miss))
    for failure in failures:
        print("power breakdown: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
