#!/usr/bin/env python3
# ============================================================================
# check_arcs.py
# Liberty arcs of the macro against routed flat timing
# ============================================================================

import argparse
import bisect
import gzip
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MEASURE = os.path.join(HERE, "check_arcs.tcl")

CHECK_TYPES = {
    "setup_rising": "setup_rising", "recovery_rising": "setup_rising",
    "hold_rising": "hold_rising", "removal_rising": "hold_rising",
    "setup_falling": "setup_falling", "recovery_falling": "setup_falling",
    "hold_falling": "hold_falling", "removal_falling": "hold_falling",
}
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")
NOT_COMPARED = ("min_pulse_width", "minimum_period")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        content = text.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S)
    content = content.replace("\\\n", " ")
    return TOKEN.findall(content)


def parse_group(items, position):
    # items[position] is the opening brace of the group's body.
    group = {"attributes": {}, "groups": []}
    position += 1
    while position < len(items):
        word = items[position]
        if word == "}":
            return group, position + 1
        if word == ";":
            position += 1
            continue
        name = word
        following = items[position + 1]
        if following == ":":
            value = items[position + 2].strip('"')
            group["attributes"][name] = value
            position += 3
        elif following == "(":
            end = items.index(")", position + 2)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                child, position = parse_group(items, position)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
        else:
            raise Unreadable("unexpected '%s' after '%s'" % (following, name))
    raise Unreadable("unbalanced braces")


def read_liberty(path):
    try:
        items = tokens(path)
        if len(items) < 4 or items[0] != "library":
            raise Unreadable("no library group")
        library, _ = parse_group(items, items.index("{"))
    except (ValueError, IndexError, EOFError):
        raise Unreadable("%s: ends inside a group or statement" % path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    except Unreadable as error:
        raise Unreadable("%s: %s" % (path, error))
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable("%s: %d cells, not one" % (path, len(cells)))
    return library, cells[0]


def worst_of(key, first, second):
    label = key[2]
    if label.endswith("_min") or label.startswith("min_"):
        return min(first, second)
    return max(first, second)


def scale_of(unit, base, units):
    match = re.match(r"\s*([\d.]+)\s*(\w+)", unit.lower())
    if not match or match.group(2) not in units:
        raise Unreadable("unit '%s' not understood" % unit)
    return float(match.group(1)) * units[match.group(2)] / units[base]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
        attributes = group["attributes"]
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.get("variable_%d" % axis)
            index = attributes.get("index_%d" % axis) or template.get("index_%d" % axis)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(index)))
        self.values = [numbers(row) for row in attributes["values"]]
        if not self.variables:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise Unreadable("table without template has %d values" % len(self.values))

    def at(self, point):
        if not self.variables:
            return self.values[0][0], True
        coordinates = [point[variable] for variable in self.variables]
        on_index = all(any(abs(value - index) < 1e-6 for index in indices)
                       for value, indices in zip(coordinates, self.indices))
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [values[0] for values in self.values]
            return interpolate(self.indices[0], row, coordinates[0]), on_index
        columns = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], columns, coordinates[0]), on_index


def interpolate(index, values, value):
    if len(index) != len(values):
        raise Unreadable("table of %d values on an index of %d" % (len(values), len(index)))
    if value < index[0] - 1e-6 or value > index[-1] + 1e-6:
        raise Unreadable("point %g outside the table %g..%g" % (value, index[0], index[-1]))
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    share = (value - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


def liberty_arcs(path, clock_slew, data_slew, load):
    library, cell = read_liberty(path)
    attributes = library["attributes"]
    time_scale = scale_of(attributes.get("time_unit", "1ns"), "ps", {"ps": 1.0, "ns": 1000.0, "us": 1e6})
    load_unit = attributes.get("capacitive_load_unit", ["1", "pf"])
    cap_scale = scale_of(" ".join(load_unit), "ff", {"ff": 1.0, "pf": 1000.0})

    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["arguments"][0]] = {name: value for name, value in group["attributes"].items()}

    arcs = {}
    skipped = set()
    interpolated = 0
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    for bus in cell["groups"]:
        if bus["type"] == "bus":
            pins.extend(group for group in bus["groups"] if group["type"] == "pin")
    for pin in pins:
        name = pin["arguments"][0]
        timings = [group for group in pin["groups"] if group["type"] == "timing"]
        early = {(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type", "combinational"))
                 for timing in timings if "sdf_cond" in timing["attributes"]}
        for timing in timings:
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", name)
            if kind in NOT_COMPARED:
                skipped.add(kind)
                continue
            tables = {group["type"]: Table(group, templates) for group in timing["groups"]}
            if kind in CHECK_TYPES:
                labels = [CHECK_TYPES[kind]]
                pairs = (("rise", "rise_constraint"), ("fall", "fall_constraint"))
            elif kind in DELAY_TYPES:
                # Early times stand in the group with an sdf_cond, and a lone
                # group serves both.
                if "sdf_cond" in timing["attributes"]:
                    labels = [kind + "_min"]
                elif (timing["attributes"].get("related_pin"), kind) in early:
                    labels = [kind + "_max"]
                else:
                    labels = [kind + "_max", kind + "_min"]
                pairs = (("rise", "cell_rise"), ("fall", "cell_fall"))
            elif kind in TREE_TYPES:
                labels = [kind]
                pairs = (("rise", "cell_rise"), ("fall", "cell_fall"))
            else:
                raise Unreadable("%s: pin %s has a %s arc, which this check does not compare" % (path, name, kind))
            for edge, table_name in pairs:
                if table_name not in tables:
                    continue
                # The integrating timer adds the pin's own capacitance to the
                # load that it looks up.
                own = float(pin["attributes"].get(edge + "_capacitance", pin["attributes"].get("capacitance", 0)))
                point = {
                    "related_pin_transition": clock_slew / time_scale,
                    "constrained_pin_transition": data_slew / time_scale,
                    "input_net_transition": (data_slew if kind == "combinational" else clock_slew) / time_scale,
                    "total_output_net_capacitance": own + load / cap_scale,
                }
                value, on_index = tables[table_name].at(point)
                interpolated += 0 if on_index else 1
                for label in labels:
                    key = (name, related, label, edge)
                    arcs[key] = worst_of(key, arcs.get(key, value * time_scale), value * time_scale)
    if not arcs:
        raise Unreadable("%s: no timing arcs" % path)
    return arcs, sorted(skipped), interpolated


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def flat_sdcs(source, work):
    # Port delays are set by the measurement. The checks keep the exceptions
    # that the model writer keeps, those without -to or -through, and the
    # delays keep none, because false paths hide early arrivals.
    with open(source) as text:
        lines = text.read().replace("\\\n", " ").splitlines()
    checks = []
    delays = []
    dropped = []
    for line in lines:
        words = line.split()
        command = words[0] if words else ""
        if command in ("set_input_delay", "set_output_delay"):
            continue
        if command in EXCEPTIONS:
            if set(words) & {"-to", "-rise_to", "-fall_to", "-through", "-rise_through", "-fall_through"}:
                dropped.append(line.strip())
            else:
                checks.append(line)
            continue
        checks.append(line)
        delays.append(line)
    for name, kept in (("checks", checks), ("delays", delays)):
        with open(os.path.join(work, "flat_%s.sdc" % name), "w") as text:
            text.write("\n".join(kept) + "\n")
    return dropped


def run_timer(corner, part, arguments, work):
    environment = dict(os.environ)
    environment.update({
        "ARCS_LIBS": " ".join(corner["libs"]),
        "ARCS_LEFS": " ".join(arguments.lef or []),
        "ARCS_NETLIST": arguments.netlist,
        "ARCS_SPEF": corner["spef"],
        "ARCS_SDC": os.path.join(work, "flat_%s.sdc" % part),
        "ARCS_TOP": arguments.top,
        "ARCS_CLOCK_SLEW": str(arguments.clock_slew),
        "ARCS_DATA_SLEW": str(arguments.data_slew),
        "ARCS_LOAD": str(arguments.load),
        "ARCS_PART": part,
    })
    log = os.path.join(work, "flat_%s_%s.log" % (corner["name"], part))
    command = shlex.split(arguments.timer) + [MEASURE]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable("the timer did not finish within %d s (%s)" % (arguments.timeout, log))
    except OSError as error:
        raise Unreadable("cannot start the timer: %s" % error)
    with open(log) as text:
        lines = text.read().splitlines()
    if result.returncode != 0 or "ARCS DONE" not in lines:
        tail = [line for line in lines if line.strip()][-4:]
        raise Unreadable("the timer stopped with exit %d (%s): %s" % (result.returncode, log, " | ".join(tail)))
    return lines, log


def blocks(lines):
    heading = None
    body = []
    for line in lines:
        if heading is None:
            if line.startswith(("QUERY ", "ARRIVAL ", "LATENCY ")):
                heading = line.split()
                body = []
            elif line.startswith("CLOCK "):
                yield line.split(), []
        elif line == "END":
            yield heading, body
            heading = None
        else:
            body.append(line)


ARRIVAL = re.compile(r"^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$")
REFERENCE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+(clock \S+ \((rise|fall) edge\)|max_delay|min_delay)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\b")


def paths(body, log):
    # A check is counted from the capture reference that follows the data
    # arrival: the clock edge, or the bound of a max or min delay.
    found = []
    path = None
    arrived = False
    for line in body:
        if line.startswith("Startpoint:"):
            match = re.search(r"clocked by (\S+)\)", line)
            path = {"source": match.group(1) if match else None, "capture": None, "at": None, "slack": None}
            found.append(path)
            arrived = False
        elif path is None:
            continue
        elif path["capture"] is None and (line.startswith("Endpoint:") or line.strip().startswith("(")):
            described = re.search(r"\(([^()]*\bclock[^()]*)\)\s*$", line)
            edge = re.search(r"\b(rising|falling)\b", described.group(1)) if described else None
            if edge:
                path["capture"] = edge.group(1)
        elif "data arrival time" in line and not arrived:
            arrived = True
        elif arrived and path["at"] is None and REFERENCE.match(line):
            path["at"] = float(REFERENCE.match(line).group(1))
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line).group(1))
    for path in found:
        if path["source"] is None:
            continue
        if None in (path["capture"], path["at"], path["slack"]):
            raise Unreadable("a path report was not read (%s): %s" % (log, path))
    return [path for path in found if path["source"] is not None]


def flat_arcs(lines, log):
    clocks = {}
    arcs = {}

    def keep(key, value):
        arcs[key] = worst_of(key, arcs.get(key, value), value)

    for heading, body in blocks(lines):
        kind = heading[0]
        if kind == "CLOCK":
            period, rise, fall = (float(value) * 1e12 for value in heading[3:6])
            clocks[heading[1]] = {"port": heading[2], "period": period, "rise": rise, "fall": fall}
        elif kind == "QUERY":
            port, clock, edge, side = heading[1:5]
            waveform = clocks[clock]
            for path in paths(body, log):
                if path["source"] != clock:
                    continue
                label = ("setup_" if side == "max" else "hold_") + path["capture"]
                if side == "max":
                    keep((port, waveform["port"], label, edge), path["at"] - path["slack"])
                else:
                    keep((port, waveform["port"], label, edge), -path["slack"] - path["at"])
        elif kind == "ARRIVAL":
            port, source = heading[1], heading[2]
            for line in body:
                match = ARRIVAL.match(line.strip())
                if not match:
                    continue
                clock, mark = match.group(1), match.group(2)
                if source == "registers" and clock in clocks and clock != "arcs_input":
                    waveform = clocks[clock]
                    offset = waveform["rise"] if mark == "^" else waveform["fall"]
                    related = waveform["port"]
                    label = "rising_edge" if mark == "^" else "falling_edge"
                elif source != "registers" and clock == "arcs_input" and mark == "^":
                    offset = 0.0
                    related = source
                    label = "combinational"
                else:
                    continue
                for edge, low, high in (("rise", match.group(3), match.group(4)),
                                        ("fall", match.group(5), match.group(6))):
                    if not high.startswith("--"):
                        keep((port, related, label + "_max", edge), float(high) - offset)
                    if not low.startswith("--"):
                        keep((port, related, label + "_min", edge), float(low) - offset)
        elif kind == "LATENCY":
            waveform = clocks[heading[1]]
            edge = None
            for line in body:
                section = re.match(r"^(rise|fall) -> (rise|fall)", line)
                if section:
                    edge = section.group(1) if section.group(1) == section.group(2) else None
                    continue
                match = LATENCY.match(line)
                if match and edge:
                    port = waveform["port"]
                    keep((port, port, "max_clock_tree_path", edge), float(match.group(2)))
                    keep((port, port, "min_clock_tree_path", edge), float(match.group(1)))
                    edge = None
    return arcs


def measure(corner, arguments, work):
    arcs = {}
    for part in ("checks", "delays"):
        lines, log = run_timer(corner, part, arguments, work)
        found = flat_arcs(lines, log)
        if not found:
            raise Unreadable("the timer gave no arcs (%s)" % log)
        arcs.update(found)
    return arcs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def group_of(label):
    return {
        "setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
        "rising_edge_max": "clock to output, max", "rising_edge_min": "clock to output, min",
        "falling_edge_max": "clock to output, max", "falling_edge_min": "clock to output, min",
        "combinational_max": "input to output, max", "combinational_min": "input to output, min",
        "max_clock_tree_path": "clock tree, max", "min_clock_tree_path": "clock tree, min",
    }.get(label, label)


def compare(name, model, flat, tolerance, listing):
    failures = []
    rows = []
    for key in sorted(set(model) | set(flat)):
        if key not in flat:
            failures.append("%s %s %s %s: in the Liberty, not in flat timing" % key)
        elif key not in model:
            failures.append("%s %s %s %s: in flat timing, not in the Liberty" % key)
        else:
            difference = model[key] - flat[key]
            rows.append((key, model[key], flat[key], difference))
            if abs(difference) > tolerance:
                failures.append("%s %s %s %s: Liberty %.1f ps, flat %.1f ps" % (key + (model[key], flat[key])))

    summary = {}
    for key, liberty, timing, difference in rows:
        group = group_of(key[2])
        entry = summary.setdefault(group, {"count": 0, "worst": None, "sum": 0.0})
        entry["count"] += 1
        entry["sum"] += difference
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][3]):
            entry["worst"] = (key, liberty, timing, difference)

    rule = "-" * 100
    print(rule)
    print("%-22s %5s %9s %9s  %s"
          % ("Arcs at %s" % name.upper(), "Count", "Mean", "Worst", "Worst arc (Liberty / flat, ps)"))
    print(rule)
    order = ["setup", "hold", "clock to output, max", "clock to output, min", "input to output, max",
             "input to output, min", "clock tree, max", "clock tree, min"]
    for group in sorted(summary, key=lambda item: order.index(item) if item in order else len(order)):
        entry = summary[group]
        key, liberty, timing, difference = entry["worst"]
        print("%-22s %5d %+9.2f %+9.2f  %s %s %s %s (%.1f / %.1f)"
              % (group, entry["count"], entry["sum"] / entry["count"], difference,
                 key[0], key[1], key[2], key[3], liberty, timing))
    print(rule)
    worst = max(rows, key=lambda row: abs(row[3]), default=None)
    if worst:
        print("Worst difference at %s: %+.2f ps (%s %s %s %s), %d arcs compared"
              % (name.upper(), worst[3], worst[0][0], worst[0][1], worst[0][2], worst[0][3], len(rows)))
    if listing:
        with open(listing, "w") as text:
            text.write("%-24s %-8s %-20s %-5s %10s %10s %8s\n"
                       % ("Pin", "Related", "Arc", "Edge", "Liberty", "Flat", "Diff"))
            for key, liberty, timing, difference in rows:
                text.write("%-24s %-8s %-20s %-5s %10.2f %10.2f %+8.2f\n" % (key + (liberty, timing, difference)))
    return failures, worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Liberty arcs of the macro against routed flat timing")
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="SDC the views were written with")
    parser.add_argument("--top", default="dfdiv")
    parser.add_argument("--lef", action="append", help="LEF for a timer that links against it")
    parser.add_argument("--corner", action="append", required=True, help="corner name")
    parser.add_argument("--liberty", action="append", required=True, help="view of each corner")
    parser.add_argument("--spef", action="append", required=True, help="parasitics of each corner")
    parser.add_argument("--libs", action="append", required=True, help="cell libraries of each corner")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="ps")
    parser.add_argument("--data-slew", type=float, default=40.0, help="ps")
    parser.add_argument("--load", type=float, default=4.0, help="fF beyond the pin's own capacitance")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--timeout", type=int, default=1800, help="s for each corner")
    parser.add_argument("--work", required=True, help="folder for logs and arc tables")
    arguments = parser.parse_args()

    if not (len(arguments.corner) == len(arguments.liberty) == len(arguments.spef) == len(arguments.libs)):
        parser.error("give --liberty, --spef and --libs once for each --corner")
    os.makedirs(arguments.work, exist_ok=True)

    print("Points: clock slew %.1f ps, data slew %.1f ps, load %.2f fF beyond each output pin's capacitance, "
          "tolerance %.1f ps" % (arguments.clock_slew, arguments.data_slew, arguments.load, arguments.tolerance))
    try:
        dropped = flat_sdcs(arguments.sdc, arguments.work)
    except OSError as error:
        print("check_arcs: %s" % error)
        print("ARC CHECK FAILED")
        return 2
    for line in dropped:
        print("Left out of the flat checks, as of the model: %s" % line)

    failed = []
    worst_overall = None
    for index, name in enumerate(arguments.corner):
        corner = {"name": name, "liberty": arguments.liberty[index], "spef": arguments.spef[index],
                  "libs": arguments.libs[index].split()}
        print()
        print("Corner %s: %s against flat timing with %s" % (name.upper(), corner["liberty"], corner["libs"][0]))
        try:
            for path in [corner["liberty"], corner["spef"], arguments.netlist] + corner["libs"]:
                if not os.path.isfile(path):
                    raise Unreadable("cannot read %s" % path)
            model, skipped, interpolated = liberty_arcs(corner["liberty"], arguments.clock_slew,
                                                        arguments.data_slew, arguments.load)
            flat = measure(corner, arguments, arguments.work)
        except Unreadable as error:
            print("Corner %s cannot be timed: %s" % (name.upper(), error))
            failed.append(name)
            continue
        if skipped:
            print("Not compared: %s" % ", ".join(skipped))
        if interpolated:
            print("%d table values interpolated between index points" % interpolated)
        failures, worst = compare(name, model, flat, arguments.tolerance,
                                  os.path.join(arguments.work, "arcs_%s.txt" % name))
        for failure in failures[:30]:
            print("  FAIL " + failure)
        if len(failures) > 30:
            print("  and %d more" % (len(failures) - 30))
        if failures:
            failed.append(name)
        if worst and (worst_overall is None or abs(worst[3]) > abs(worst_overall[3])):
            worst_overall = worst + (name,)

    print()
    if worst_overall:
        key = worst_overall[0]
        print("Worst difference over all corners: %+.2f ps at %s (%s %s %s %s)"
              % (worst_overall[3], worst_overall[4].upper(), key[0], key[1], key[2], key[3]))
    if failed:
        print("ARC CHECK FAILED at %s" % " ".join(name.upper() for name in failed))
        return 1
    print("ARC CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
