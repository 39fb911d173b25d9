#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of a placed DEF
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEFAULT_LEFS = [
    os.path.join(PLATFORM, "lef", name)
    for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x21.lef",
    )
]

M4_ORIGIN = 0.012
M4_PITCH = 0.048
BITS = 128
CHAINS = 12
PLAIN_FLOPS = re.compile(r"sync_stage[12]|release_stage|pipeline_stage")

WEST_PORTS = re.compile(r"^(issue_\w+|kill|clk)(\[\d+\])?$")
EAST_PORTS = re.compile(r"^result_\w+(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^(reg_\w+|rst_n|scan_\w+|test_mode)(\[\d+\])?$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None:
                    if words[1] != "SIGNAL":
                        pin = None
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        entry = {"layer": None, "x": None, "y": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
            elif word == "USE":
                entry["use"] = words[index + 1]
        pins[words[1]] = entry
    design["pins"] = pins

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    design["supply_layers"] = special_layers

    nets = {}
    for words in statements(section("NETS")):
        members = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        nets[words[1]] = members
    design["nets"] = nets
    return design


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, good, detail):
        print("%-22s %s  %s" % (name, "pass" if good else "FAIL", detail))
        if not good:
            self.failures += 1


def core_box(design):
    # The outline keeps equal margins, so the rows' lower left corner gives
    # the margin on every side.
    die = design["die"]
    margin_x = min(row[0] for row in design["rows"])
    margin_y = min(row[1] for row in design["rows"])
    return (margin_x, margin_y, die[2] - margin_x, die[3] - margin_y)


def cell_areas(design, macros):
    cells = 0.0
    blocks = 0.0
    for entry in design["components"].values():
        lef = macros.get(entry["master"])
        if lef is None:
            raise SystemExit("no LEF for cell %s" % entry["master"])
        area = lef["size"][0] * lef["size"][1]
        if lef["class"].startswith("BLOCK"):
            blocks += area
        elif lef["class"] == "CORE":
            cells += area
    return cells, blocks


def check_outline(report, floorplan, placed, macros, settings):
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = float(settings["DIE_ASPECT"])
    report.result("outline", abs(height / width - aspect) <= 0.005 * aspect,
                  "die %.3f x %.3f um, height/width %.4f (target %.2f)" % (width, height, height / width, aspect))

    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, blocks = cell_areas(floorplan, macros)
    utilization = (cells + blocks) / core_area
    target = float(settings["CORE_UTIL_TARGET"])
    report.result("utilization", abs(utilization - target) <= 0.01,
                  "%.2f%% entering placement (cells %.1f + SRAMs %.1f over core %.1f um2), target %.0f%%"
                  % (100 * utilization, cells, blocks, core_area, 100 * target))

    placed_cells, placed_blocks = cell_areas(placed, macros)
    print("%-22s info  %.2f%% after placement (cells %.1f um2)"
          % ("placed utilization", 100 * (placed_cells + placed_blocks) / core_area, placed_cells))


def check_pins(report, placed):
    die = placed["die"]
    pins = {unescape(name): entry for name, entry in placed["pins"].items() if entry["use"] == "SIGNAL"}
    wrong = []
    for name, entry in sorted(pins.items()):
        if entry["x"] is None:
            wrong.append("%s unplaced" % name)
        elif WEST_PORTS.match(name):
            if entry["x"] > die[0] + 0.1 or entry["layer"] != "M4":
                wrong.append("%s not on the west edge in M4" % name)
        elif EAST_PORTS.match(name):
            if entry["x"] < die[2] - 0.1 or entry["layer"] != "M4":
                wrong.append("%s not on the east edge in M4" % name)
        elif SOUTH_PORTS.match(name):
            if entry["y"] > die[1] + 0.1 or entry["layer"] != "M5":
                wrong.append("%s not on the south edge in M5" % name)
        else:
            wrong.append("%s belongs to no edge" % name)
    report.result("pin sides", not wrong, "; ".join(wrong[:5]) or "%d signal pins on their edges" % len(pins))

    misses = []
    for bit in range(BITS):
        a = pins.get("issue_operand_a[%d]" % bit)
        b = pins.get("issue_operand_b[%d]" % bit)
        result = pins.get("result_data[%d]" % bit)
        if None in (a, b, result) or None in (a["y"], b["y"], result["y"]):
            misses.append("bit %d missing" % bit)
            continue
        track = (a["y"] - M4_ORIGIN) / M4_PITCH
        if abs(track - round(track)) > 1e-6:
            misses.append("operand A bit %d off the M4 tracks" % bit)
        if abs(a["y"] - result["y"]) > 1e-6:
            misses.append("bit %d: A at %.3f, result at %.3f" % (bit, a["y"], result["y"]))
        if abs(b["y"] - a["y"] - M4_PITCH) > 1e-6:
            misses.append("bit %d: B not one track above A" % bit)
        if bit > 0 and a["y"] <= pins["issue_operand_a[%d]" % (bit - 1)]["y"]:
            misses.append("bit %d below bit %d" % (bit, bit - 1))
    report.result("bit alignment", not misses,
                  "; ".join(misses[:5]) or "A and result share a track for all %d bits, B one above" % BITS)

    top_a = pins["issue_operand_a[%d]" % (BITS - 1)]["y"]
    top_b = pins["issue_operand_b[%d]" % (BITS - 1)]["y"]
    low = [name for name, entry in pins.items()
           if (WEST_PORTS.match(name) and not name.startswith("issue_operand") and name != "clk"
               and entry["y"] <= top_b)
           or (EAST_PORTS.match(name) and not name.startswith("result_data") and entry["y"] <= top_a)]
    report.result("control pins", not low,
                  "below bit 127: %s" % " ".join(sorted(low)[:5]) if low else "issue, kill and result controls north of bit 127")


def check_srams(report, placed, macros, settings):
    core = core_box(placed)
    srams = sorted(((entry["x"], name, entry) for name, entry in placed["components"].items()
                    if macros[entry["master"]]["class"].startswith("BLOCK")), key=lambda item: item[0])
    problems = []
    if len(srams) != 12:
        problems.append("%d SRAMs, not 12" % len(srams))
    channel = float(settings["SRAM_CHANNEL"])
    for _, name, entry in srams:
        lef = macros[entry["master"]]
        top = entry["y"] + lef["size"][1]
        if entry["status"] != "FIXED":
            problems.append("%s not fixed" % unescape(name))
        if core[3] - top > M4_PITCH + 1e-6 or top > core[3] + 1e-6:
            problems.append("%s top %.3f not flush with core top %.3f" % (unescape(name), top, core[3]))
        if abs(entry["y"] - srams[0][2]["y"]) > 1e-6:
            problems.append("%s out of the row" % unescape(name))
    for pair in range(len(srams) // 2):
        left = srams[2 * pair][2]
        right = srams[2 * pair + 1][2]
        width = macros[left["master"]]["size"][0]
        pins_west = max(macros[left["master"]]["pin_x"]) < width / 2
        left_faces_east = (left["orient"] in ("FN", "S")) == pins_west
        right_faces_west = (right["orient"] in ("N", "FS")) == pins_west
        gap = right["x"] - (left["x"] + width)
        if not (left_faces_east and right_faces_west):
            problems.append("pair %d oriented %s %s, pins not facing the channel" % (pair, left["orient"], right["orient"]))
        if abs(gap - channel) > 0.1:
            problems.append("pair %d channel %.3f um, target %.1f" % (pair, gap, channel))
    report.result("SRAM row", not problems,
                  "; ".join(problems[:5]) or "6 mirrored pairs, pins facing %.1f um channels, flush with the north core edge" % channel)

    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    boxes = []
    for _, _, entry in srams:
        width, height = macros[entry["master"]]["size"]
        boxes.append((entry["x"] - halo_x, entry["y"] - halo_y, entry["x"] + width + halo_x, entry["y"] + height))
    intruders = []
    for name, entry in placed["components"].items():
        lef = macros[entry["master"]]
        if lef["class"].startswith("BLOCK") or entry["x"] is None:
            continue
        x0, y0 = entry["x"], entry["y"]
        x1, y1 = x0 + lef["size"][0], y0 + lef["size"][1]
        for box in boxes:
            if x0 < box[2] - 1e-6 and x1 > box[0] + 1e-6 and y0 < box[3] - 1e-6 and y1 > box[1] + 1e-6:
                intruders.append(unescape(name))
                break
    # Rows left inside each channel hold the hold buffers of the SRAM pins.
    channel_rows = []
    for pair in range(len(srams) // 2):
        left = srams[2 * pair][2]
        channel_left = left["x"] + macros[left["master"]]["size"][0]
        channel_right = srams[2 * pair + 1][2]["x"]
        channel_rows.append(sum(1 for row in placed["rows"]
                                if row[0] >= channel_left and row[2] <= channel_right
                                and row[1] >= left["y"] - 1e-6))
    report.result("keep-outs", not intruders and min(channel_rows, default=0) > 0,
                  ("cells in keep-outs: %s" % " ".join(intruders[:5])) if intruders else
                  ("%.2f um beside and %.2f um below each SRAM, %s rows free in the channels"
                   % (halo_x, halo_y, "/".join(str(count) for count in channel_rows))))


def check_layers(report, placed, settings):
    bottom = settings.get("MIN_ROUTING_LAYER")
    top = settings.get("MAX_ROUTING_LAYER")
    signal_layers = {entry["layer"] for entry in placed["pins"].values() if entry["use"] == "SIGNAL"}
    supply_pins = {entry["layer"] for entry in placed["pins"].values() if entry["use"] in ("POWER", "GROUND")}
    grid = placed["supply_layers"]
    wanted_grid = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
    good = (top == "M7" and bottom in ("M1", "M2") and signal_layers <= {"M4", "M5"}
            and supply_pins == {"M9"} and wanted_grid <= grid)
    report.result("routing layers", good,
                  "signals %s to %s, signal pins %s, supply pins %s, grid %s"
                  % (bottom, top, "/".join(sorted(signal_layers)), "/".join(sorted(supply_pins)),
                     "/".join(sorted(grid, key=lambda layer: int(layer[1:])))))


def check_scan(report, placed):
    components = placed["components"]
    nets = placed["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    plain_scan = [unescape(name) for name in scan_flops if PLAIN_FLOPS.search(name)]
    left_plain = [unescape(name) for name, entry in components.items()
                  if entry["master"].startswith("DFFHQN") and not PLAIN_FLOPS.search(name)]

    # Repair may put buffers and inverter pairs on the chain and enable nets.
    # A flop counts only where the inverters before it cancel.
    def loads_through_buffers(net, pin):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, inst_pin in nets.get(current, []):
                if inst == "PIN":
                    continue
                master = components[inst]["master"]
                if master.startswith("BUF") and inst_pin == "A":
                    pending.append((net_of[(inst, "Y")], inverted))
                elif master.startswith("INV") and inst_pin == "A":
                    pending.append((net_of[(inst, "Y")], 1 - inverted))
                elif master.startswith("SDFH") and inst_pin == pin and not inverted:
                    found.append(inst)
        return found, {net for net, inverted in seen if not inverted}

    clock_net = net_of.get(("PIN", "reg_clk"))
    chains = []
    problems = []
    visited = set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        end = net_of.get(("PIN", "scan_out[%d]" % chain))
        flops = []
        net = start
        while True:
            following, reached = loads_through_buffers(net, "SI")
            if end in reached and not following:
                break
            if len(following) != 1:
                problems.append("chain %d breaks after %d flops" % (chain, len(flops)))
                break
            flop = following[0]
            if flop in visited:
                problems.append("chain %d loops at %s" % (chain, unescape(flop)))
                break
            visited.add(flop)
            flops.append(flop)
            net = net_of[(flop, "QN")]
        chains.append(flops)

    for chain, flops in enumerate(chains):
        on_register_clock = [flop for flop in flops if net_of.get((flop, "CLK")) == clock_net]
        if chain == CHAINS - 1 and len(on_register_clock) != len(flops):
            problems.append("chain 11 holds clk flops")
        if chain < CHAINS - 1 and on_register_clock:
            problems.append("chain %d holds reg_clk flops" % chain)
    core_lengths = [len(flops) for flops in chains[:CHAINS - 1]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append("clk chains unbalanced, %d to %d flops" % (min(core_lengths), max(core_lengths)))
    if len(visited) != len(scan_flops):
        problems.append("%d scan flops on no chain" % (len(scan_flops) - len(visited)))

    enables, _ = loads_through_buffers(net_of.get(("PIN", "scan_en")), "SE")
    if len(set(enables)) != len(scan_flops):
        problems.append("%d scan flops not enabled by scan_en" % (len(scan_flops) - len(set(enables))))
    if plain_scan:
        problems.append("synchronizer flops on chains: %s" % " ".join(plain_scan[:3]))
    if left_plain:
        problems.append("%d DFFHQN flops not swapped, such as %s" % (len(left_plain), left_plain[0]))

    report.result("scan chains", not problems,
                  "; ".join(problems[:5]) or "%d flops in %d chains of %s flops"
                  % (len(visited), CHAINS, "/".join(str(len(flops)) for flops in chains)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the netlist entering placement")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    arguments = parser.parse_args()

    for path in [arguments.placed, arguments.floorplan, arguments.config] + (arguments.lef or DEFAULT_LEFS):
        if not os.path.isfile(path):
            print("check_floorplan: cannot read %s" % path)
            return 2

    settings = read_config(arguments.config)
    macros = read_lef(arguments.lef or DEFAULT_LEFS)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    report = Report()
    check_outline(report, floorplan, placed, macros, settings)
    check_pins(report, placed)
    check_srams(report, placed, macros, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed)

    unplaced = [unescape(name) for name, entry in placed["components"].items() if entry["status"] is None]
    report.result("placement", not unplaced,
                  "%d unplaced, such as %s" % (len(unplaced), unplaced[0]) if unplaced
                  else "%d instances placed" % len(placed["components"]))

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
