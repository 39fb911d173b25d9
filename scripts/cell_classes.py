#!/usr/bin/env python3
# ============================================================================
# cell_classes.py
# Cells the layout added to the synthesized netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
LEFS.append(os.path.join(PLATFORM, "lef", "fakeram7_64x21.lef"))

BUFFER = r"^(BUF|INV|CKINV|HB)"
ANY = r"."

# Class, instance name, master. Names come from the step that inserted the
# cell, such as the tree builder (clkbuf_*), flow/cts_tree.tcl (clk_trunk_*),
# flow/cts_hang.tcl (sram_spine_*, sram_feed_*),
# timing repair (remap* is logic rebuilt for setup) and flow/scan_stitch.tcl
# (scan_*_buffer). A tie cell is named after the load it was split off for,
# so only its master identifies it.
RULES = [
    ("clock tree", r"^(clkbuf_|clkload)", BUFFER),
    ("clock tree", r"^(reg_)?clk_trunk_\d+$", BUFFER),
    ("clock tree", r"^sram_(spine|feed)_(west|east)$", BUFFER),
    ("hold buffers", r"^hold\d+$", BUFFER),
    ("setup repair, buffers", r"^(rebuffer|split)\d+$", BUFFER),
    ("setup repair, logic", r"^remap\d+$", r"^(?!TIE|TAPCELL|FILLER|DECAP)"),
    ("design-rule repair", r"^(wire|load_slew|max_cap|fanout|max_length)\d+$", BUFFER),
    ("port buffers", r"^(input|output)\d+$", BUFFER),
    ("port buffers", r"^scan_(in|out)_\d+_buffer$", BUFFER),
    ("ties", ANY, r"^TIE(HI|LO)"),
    ("taps", r"^TAP_", r"^TAPCELL"),
    ("endcaps", r"^PHY_EDGE_ROW_", r"^TAPCELL"),
    ("fill", r"^FILLER_", r"^FILLER"),
    ("decap", r"^FILLER_", r"^DECAP"),
]
RULES = [(name, re.compile(pattern), re.compile(master)) for name, pattern, master in RULES]
CLASSES = list(dict.fromkeys(rule[0] for rule in RULES))

CLOCK_PORTS = ("clk", "reg_clk")
CLOCK_PASSES = {"A": r"^(BUF|INV|CKINV)", "CLK": r"^ICG"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """{master: area} and {master: set of output pins}."""
    areas, outputs = {}, defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("cannot read %s" % path)
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[master].add(pin)
    if not areas:
        raise InputError("no cell sizes in %s" % ", ".join(paths))
    return areas, outputs


def read_netlist(path, areas):
    """{instance: master} of a flat structural Verilog netlist."""
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    with open(path) as text:
        content = text.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", content, re.M)
    if len(modules) != 1:
        raise InputError("%s holds %d modules, a flat netlist was expected" % (path, len(modules)))
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", content, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in areas:
            raise InputError("%s: cell %s of %s has no LEF view" % (path, master, name))
        cells[name.lstrip("\\")] = master
    if not cells:
        raise InputError("no cells in %s" % path)
    return cells


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """{instance: master} and {net: [(instance or PIN, pin)]} of a DEF."""
    if not os.path.isfile(path):
        raise InputError("cannot read %s" % path)
    components, nets = {}, {}
    section, declared, net, connecting = None, {}, None, False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section, declared[words[0]] = words[0], int(words[1])
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section, connecting = None, False
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise InputError("%s: cannot read the component line '%s'" % (path, line.strip()))
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net, connecting = unescape(words[1]), True
                    nets[net] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting:
                    head = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        nets[net].append((unescape(instance), unescape(pin)))
                    if len(head) > 1:
                        connecting = False
    for section in ("COMPONENTS", "NETS"):
        found = len(components) if section == "COMPONENTS" else len(nets)
        if section not in declared:
            raise InputError("%s has no %s section" % (path, section))
        if found != declared[section]:
            raise InputError("%s: %d %s read, %d declared" % (path, found, section.lower(), declared[section]))
    return components, nets


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(name, master):
    found = [rule[0] for rule in RULES if rule[1].search(name) and rule[2].search(master)]
    if len(found) != 1:
        return None, found
    return found[0], found


def clock_cells(components, nets, outputs):
    """Buffers, inverters and gates whose input lies on a clock net, traced
    from the clock ports."""
    loads = defaultdict(list)
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(components.get(instance), ()):
                drivers[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    pending = [net for net, pins in nets.items()
               if any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in pins)]
    if not pending:
        raise InputError("no net reaches the clock ports %s" % ", ".join(CLOCK_PORTS))
    seen, found = set(pending), set()
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            master = components.get(instance, "")
            if pin not in CLOCK_PASSES or not re.search(CLOCK_PASSES[pin], master):
                continue
            found.add(instance)
            for output in outputs.get(master, ()):
                following = drivers.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return found


# ----------------------------------------------------------------------------
# Hold buffers by what they protect
# ----------------------------------------------------------------------------

def hold_targets(components, nets, outputs, holds):
    """{hold buffer: (kind, end pins)} for the pins at the end of its chain,
    past further buffers and inverters."""
    driven_by, output_net, input_net = {}, {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in outputs.get(components.get(instance), ()):
                output_net[instance] = net
                driven_by[net] = instance
            elif instance in holds and pin == "A":
                input_net[instance] = net

    def root(buffer):
        while True:
            net = input_net.get(buffer)
            if net is None:
                return None
            driver = driven_by.get(net)
            if driver is None and any(instance == "PIN" for instance, _ in nets[net]):
                return "PIN"
            if driver not in holds:
                return driver
            buffer = driver

    def sinks(instance, seen):
        net = output_net.get(instance)
        found = []
        for load, pin in nets.get(net, ()):
            if load == instance or load in seen:
                continue
            if load != "PIN" and pin == "A" and re.search(BUFFER, components.get(load, "")):
                seen.add(load)
                found += sinks(load, seen)
            else:
                found.append((load, pin))
        return found

    targets = {}
    for buffer in holds:
        start = root(buffer)
        from_port = start == "PIN" or (start or "").startswith("input")
        kinds, ends = set(), set()
        for instance, pin in sinks(buffer, {buffer}):
            master = components.get(instance, "")
            ends.add((instance, pin))
            if instance == "PIN":
                kinds.add("output port")
            elif master.startswith("fakeram"):
                kinds.add("SRAM input")
            elif pin == "SI":
                kinds.add("scan input (SI)")
            elif from_port:
                kinds.add("register from an input port")
            elif pin == "D":
                kinds.add("register data (D)")
            elif master.startswith("ICG"):
                kinds.add("clock gate enable")
            else:
                kinds.add("logic input")
        kind = kinds.pop() if len(kinds) == 1 else "several kinds" if kinds else "no load"
        targets[buffer] = (kind, ends)
    return targets


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells the layout added to the synthesized netlist, by class")
    parser.add_argument("netlist", help="synthesized netlist (flat structural Verilog)")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", action="append", help="cell LEF, repeated (default: the kit's and the SRAM's)")
    arguments = parser.parse_args()

    try:
        areas, outputs = read_lefs(arguments.lef or LEFS)
        synthesized = read_netlist(arguments.netlist, areas)
        components, nets = read_def(arguments.layout)
    except InputError as error:
        print("cell classes: %s" % error)
        return 2

    unknown = [master for master in set(components.values()) if master not in areas]
    if unknown:
        print("cell classes: no LEF view of %s" % ", ".join(sorted(unknown)))
        return 2

    inserted = sorted(set(components) - set(synthesized))
    removed = set(synthesized) - set(components)
    kept = set(synthesized) & set(components)
    resized = [name for name in kept if synthesized[name] != components[name]]
    scan = [name for name in resized
            if synthesized[name].startswith("DFFHQN") and components[name].startswith("SDFH")]

    counts, cell_area, classes, failures = Counter(), Counter(), {}, []
    for name in inserted:
        found, matches = classify(name, components[name])
        if found is None:
            failures.append("%s (%s): %s" % (name, components[name],
                                             "matches " + " and ".join(matches) if matches else "no known pattern"))
            continue
        classes[name] = found
        counts[found] += 1
        cell_area[found] += areas[components[name]]
    if failures:
        print("cell classes: %d inserted cells fit no class or several, such as:" % len(failures))
        for line in failures[:10]:
            print("  " + line)
        return 1

    # Clock names against the traced clock network
    try:
        network = clock_cells(components, nets, outputs)
    except InputError as error:
        print("cell classes: %s" % error)
        return 2
    inserted_set = set(inserted)
    off_tree = [name for name in inserted if classes[name] == "clock tree" and name not in network]
    unnamed = sorted(name for name in network if name in inserted_set and classes[name] != "clock tree")
    if off_tree or unnamed:
        for name in off_tree[:10]:
            print("cell classes: %s is named as a clock tree cell but takes no clock" % name)
        for name in unnamed[:10]:
            print("cell classes: %s (%s) sits on a clock net" % (name, classes[name]))
        return 1

    total_area = sum(areas[master] for master in components.values())
    rule = "-" * 58
    print("Cells inserted by the layout, against the synthesized netlist")
    print(rule)
    print("%-26s %9s %12s %7s" % ("Class", "Cells", "Area (um2)", "Area %"))
    print(rule)
    for name in CLASSES:
        print("%-26s %9d %12.1f %7.2f" % (name, counts[name], cell_area[name], 100 * cell_area[name] / total_area))
    print(rule)
    print("%-26s %9d %12.1f %7.2f" % ("Inserted", len(inserted), sum(cell_area.values()),
                                       100 * sum(cell_area.values()) / total_area))
    kept_area = sum(areas[components[name]] for name in kept)
    print("%-26s %9d %12.1f %7.2f" % ("Kept from synthesis", len(kept), kept_area, 100 * kept_area / total_area))
    print("%-26s %9d %12.1f %7.2f" % ("Layout", len(components), total_area, 100.0))
    print(rule)
    print("Synthesis: %d cells. Removed by the layout: %d. Kept: %d, of which %d resized or swapped"
          " (%d flops to scan flops)." % (len(synthesized), len(removed), len(kept), len(resized), len(scan)))

    holds = {name for name in inserted if classes[name] == "hold buffers"}
    if holds:
        targets = hold_targets(components, nets, outputs, holds)
        buffers, ends = Counter(), defaultdict(set)
        for kind, pins in targets.values():
            buffers[kind] += 1
            ends[kind] |= pins
        print()
        print("Hold buffers by the pins at the end of their chain")
        print(rule)
        print("%-36s %9s %11s" % ("Pins", "Buffers", "End pins"))
        print(rule)
        for kind, count in buffers.most_common():
            print("%-36s %9d %11d" % (kind, count, len(ends[kind])))
        print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
