#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route congestion map from the route guides
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay
import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
CELL_LEFS.append(os.path.join(PLATFORM, "lef", "fakeram7_64x21.lef"))

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# The platform's global-route settings hold back a quarter of every routing
# layer (set_global_routing_layer_adjustment), and the capacity here does too.
ADJUSTMENT = 0.25

# Colours in 10 % steps, then overflow
SCALE = [0x08306b, 0x08519c, 0x2171b5, 0x4292c6, 0x41ab5d, 0x78c679, 0xd9ef8b,
         0xfee08b, 0xfdae61, 0xf46d43, 0xffffff]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_tech(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"direction": None, "width": 0.0, "spacing": 0.0}
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                via_layer = None
            elif via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
            elif layer is not None:
                if words[0] == "DIRECTION":
                    layers[layer]["direction"] = words[1]
                elif words[0] == "WIDTH":
                    layers[layer]["width"] = float(words[1])
                elif words[0] == "SPACING" and not layers[layer]["spacing"]:
                    layers[layer]["spacing"] = float(words[1])
                elif words[0] == "END" and words[1:2] == [layer]:
                    layer = None
    for name in ROUTING_LAYERS:
        if name not in layers or layers[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            raise InputError("no direction for %s in %s" % (name, path))
    return layers, vias


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        inside = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "shapes": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and inside is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] in ("OBS", "PORT"):
                    inside = words[0]
                elif words[0] == "LAYER" and inside:
                    layer = words[1]
                elif words[0] == "RECT" and inside and layer in ROUTING_LAYERS:
                    if inside == "OBS" or masters[name]["block"]:
                        masters[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) == 1:
                    inside = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def statements(content, name, path, required=True):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
    if not match and not required:
        return []
    if not match:
        raise InputError("no %s section in %s" % (name, path))
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def orient_box(box, size, orient):
    # Master shape after orientation
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        return x1, y1, x2, y2
    if orient == "S":
        return width - x2, height - y2, width - x1, height - y1
    if orient == "FN":
        return width - x2, y1, width - x1, y2
    if orient == "FS":
        return x1, height - y2, x2, height - y1
    raise InputError("orientation %s is not handled" % orient)


def via_shapes(statement, units):
    # Via rectangles or via rule
    name = statement.split()[1]
    shapes = [(layer, tuple(int(value) / units for value in corners))
              for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    if shapes:
        return name, shapes
    rule = {}
    for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        match = re.search(r"\+ %s%s" % (key, r" (\S+)" * count), statement)
        if match:
            rule[key] = match.groups()
    if "LAYERS" not in rule or "CUTSIZE" not in rule:
        raise InputError("unparsed via: %s" % statement[:120])
    rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
    cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
    space_x, space_y = (int(value) for value in rule.get("CUTSPACING", (0, 0)))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule.get("ENCLOSURE", (0, 0, 0, 0)))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = rule["LAYERS"]
    shapes = [(bottom, ((-half_x - bottom_x) / units, (-half_y - bottom_y) / units,
                        (half_x + bottom_x) / units, (half_y + bottom_y) / units)),
              (top, ((-half_x - top_x) / units, (-half_y - top_y) / units,
                     (half_x + top_x) / units, (half_y + top_y) / units))]
    return name, shapes


def read_def(path, masters, tech_vias):
    with open(path) as text:
        content = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not match:
        raise InputError("no UNITS in %s" % path)
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    if not match:
        raise InputError("no DIEAREA in %s" % path)
    die = [int(value) / units for value in match.groups()]

    # Gcells of the global router
    grid = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", content, re.M):
        lines = [(int(start) + index * int(step)) / units for index in range(int(count))]
        grid.setdefault(axis, set()).update(lines)
    if "X" not in grid or "Y" not in grid:
        raise InputError("no GCELLGRID in %s; write the DEF after global routing" % path)
    edges_x = sorted(value for value in grid["X"] if die[0] <= value < die[2]) + [die[2]]
    edges_y = sorted(value for value in grid["Y"] if die[1] <= value < die[3]) + [die[3]]

    # Tracks of each routing layer, across its direction
    tracks = defaultdict(set)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", content, re.M):
        tracks[(layer, axis)].update((int(start) + index * int(step)) / units for index in range(int(count)))

    # Obstructions: master shapes, supply wires and supply vias
    obstructions = defaultdict(list)
    macros = []
    placement = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for statement in statements(content, "COMPONENTS", path):
        match = placement.match(statement)
        if not match:
            raise InputError("unplaced or unparsed component: %s" % statement[:120])
        _, master, x, y, orient = match.groups()
        if master not in masters:
            raise InputError("no LEF for %s" % master)
        left, bottom = int(x) / units, int(y) / units
        if masters[master]["block"]:
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((left, bottom, left + width, bottom + height))
        for layer, box in masters[master]["shapes"]:
            x1, y1, x2, y2 = orient_box(box, masters[master]["size"], orient)
            obstructions[layer].append((left + x1, bottom + y1, left + x2, bottom + y2))

    vias = dict(tech_vias)
    for statement in statements(content, "VIAS", path, required=False):
        name, shapes = via_shapes(statement, units)
        vias[name] = shapes

    point = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")
    for statement in statements(content, "SPECIALNETS", path):
        if re.search(r"\+ (?:RECT|POLYGON|VIA)\s", statement):
            raise InputError("supply shapes other than wires are not handled: %s" % statement[:120])
        for wire in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", statement)[1:]:
            match = re.match(r"\s*(\S+) (\d+)\s", wire)
            if not match:
                raise InputError("unparsed supply wire: %s" % wire[:120])
            layer, width = match.group(1), int(match.group(2)) / units
            points = []
            for x, y, _ in point.findall(wire):
                x = points[-1][0] if x == "*" else int(x) / units
                y = points[-1][1] if y == "*" else int(y) / units
                points.append((x, y))
            if not points:
                raise InputError("unparsed supply wire: %s" % wire[:120])
            half = width / 2
            for first, second in zip(points, points[1:]):
                obstructions[layer].append((min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                            max(first[0], second[0]) + half, max(first[1], second[1]) + half))
            tail = wire.rsplit(")", 1)[-1].split()
            if tail:
                if tail[0] not in vias:
                    raise InputError("no definition of via %s" % tail[0])
                x, y = points[-1]
                for via_layer, (x1, y1, x2, y2) in vias[tail[0]]:
                    obstructions[via_layer].append((x + x1, y + y1, x + x2, y + y2))
    return {"units": units, "die": die, "columns": numpy.array(edges_x), "rows": numpy.array(edges_y),
            "tracks": tracks, "obstructions": obstructions, "macros": macros}


def read_guides(path, layer_names):
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    nets = 0
    guides = []
    net = None
    opened = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            if line == "(":
                if net is None or opened:
                    raise InputError("%s:%d: unexpected (" % (path, number))
                opened = True
            elif line == ")":
                if not opened:
                    raise InputError("%s:%d: unexpected )" % (path, number))
                opened = False
                net = None
            elif opened:
                match = pattern.match(line)
                if not match or match.group(5) not in layer_names:
                    raise InputError("%s:%d: unparsed guide: %s" % (path, number, line))
                if match.group(5) in ROUTING_LAYERS:
                    x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
                    guides.append((nets, match.group(5), x1, y1, x2, y2))
            elif net is None and " " not in line:
                net = line
                nets += 1
            else:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line))
    if opened:
        raise InputError("%s: guides of the last net are not closed" % path)
    return nets, guides


# ----------------------------------------------------------------------------
# Capacity and demand
# ----------------------------------------------------------------------------

def capacity(layout, layer, technology, adjustment):
    # Tracks across each gcell boundary, less those that an obstruction
    # crosses there. Obstructions inside a gcell, such as the via stacks under
    # the M5 straps, take no track, which keeps the totals of M3 to M7 within
    # 4 % of the global router's own. For a vertical layer the arrays are
    # transposed, so rows of the result always run along the layer.
    horizontal = technology[layer]["direction"] == "HORIZONTAL"
    along, across = (layout["columns"], layout["rows"]) if horizontal else (layout["rows"], layout["columns"])
    positions = numpy.array(sorted(layout["tracks"][(layer, "Y" if horizontal else "X")]))
    if not len(positions):
        raise InputError("no tracks for %s" % layer)
    boundaries = along[1:-1]
    blocked = numpy.zeros((len(positions), len(boundaries)), dtype=bool)
    margin = technology[layer]["width"] / 2 + technology[layer]["spacing"]
    for x1, y1, x2, y2 in layout["obstructions"].get(layer, []):
        low, high, start, end = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
        first = numpy.searchsorted(positions, low - margin, "right")
        last = numpy.searchsorted(positions, high + margin, "left")
        begin = numpy.searchsorted(boundaries, start, "right")
        finish = numpy.searchsorted(boundaries, end, "left")
        if first < last and begin < finish:
            blocked[first:last, begin:finish] = True
    band = numpy.searchsorted(across, positions, "right") - 1
    free = numpy.zeros((len(across) - 1, len(boundaries)))
    inside = (band >= 0) & (band < len(across) - 1)
    numpy.add.at(free, band[inside], (~blocked[inside]).astype(float))
    return free, free * (1 - adjustment)


def demand(layout, layer, technology, guides):
    # One track per net and edge
    units = layout["units"]
    horizontal = technology[layer]["direction"] == "HORIZONTAL"
    along, across = (layout["columns"], layout["rows"]) if horizontal else (layout["rows"], layout["columns"])
    used = numpy.zeros((len(across) - 1, len(along) - 2), dtype=int)
    seen = set()
    for net, guide_layer, x1, y1, x2, y2 in guides:
        if guide_layer != layer:
            continue
        start, end, low, high = (x1, x2, y1, y2) if horizontal else (y1, y2, x1, x2)
        first = numpy.searchsorted(along, start / units, "right") - 1
        last = numpy.searchsorted(along, end / units, "left") - 1
        bottom = numpy.searchsorted(across, low / units, "right") - 1
        top = numpy.searchsorted(across, high / units, "left") - 1
        for band in range(bottom, top + 1):
            for edge in range(first, last):
                key = (net, band, edge)
                if key not in seen:
                    seen.add(key)
                    used[band, edge] += 1
    return used


def edge_ratio(used, room):
    # An edge with no room and some demand counts as full beyond the scale.
    with numpy.errstate(divide="ignore", invalid="ignore"):
        return numpy.where(room > 0, used / numpy.where(room > 0, room, 1), numpy.where(used > 0, numpy.inf, 0.0))


def on_gcells(values, horizontal, combine):
    # Edge values onto gcells
    padded = numpy.pad(values, ((0, 0), (1, 1)))
    cells = combine(padded[:, :-1], padded[:, 1:])
    return cells if horizontal else cells.T


def congestion(layout, technology, guides, adjustment):
    columns, rows = layout["columns"], layout["rows"]
    shape = (len(rows) - 1, len(columns) - 1)
    worst = numpy.zeros(shape)
    worst_tracks = numpy.zeros(shape)
    total_used = numpy.zeros(shape)
    total_room = numpy.zeros(shape)
    table = []
    for layer in ROUTING_LAYERS:
        horizontal = technology[layer]["direction"] == "HORIZONTAL"
        tracks, room = capacity(layout, layer, technology, adjustment)
        used = demand(layout, layer, technology, guides)
        ratio = edge_ratio(used, room)
        worst = numpy.maximum(worst, on_gcells(ratio, horizontal, numpy.maximum))
        worst_tracks = numpy.maximum(worst_tracks, on_gcells(edge_ratio(used, tracks), horizontal, numpy.maximum))
        total_used += on_gcells(used, horizontal, lambda first, second: (first + second) / 2)
        total_room += on_gcells(room, horizontal, lambda first, second: (first + second) / 2)
        table.append((layer, tracks.sum(), room.sum(), used.sum(), (ratio > 1.0).sum(), (used > tracks).sum()))
    return worst, worst_tracks, edge_ratio(total_used, total_room), table


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(path, layout, ratio, pixels, title):
    die = layout["die"]
    drawing = db.Layout()
    drawing.dbu = 0.001
    top = drawing.create_cell("congestion")
    steps = [drawing.layer(index + 1, 0) for index in range(len(SCALE))]
    outline_layer = drawing.layer(100, 0)
    text_layer = drawing.layer(101, 0)

    columns, rows = layout["columns"], layout["rows"]
    bins = numpy.where(ratio > 1.0, len(SCALE) - 1, numpy.minimum(numpy.floor(ratio * 10), len(SCALE) - 2)).astype(int)
    for row in range(len(rows) - 1):
        for column in range(len(columns) - 1):
            top.shapes(steps[bins[row, column]]).insert(
                db.DBox(columns[column], rows[row], columns[column + 1], rows[row + 1]))
    for x1, y1, x2, y2 in layout["macros"]:
        top.shapes(outline_layer).insert(db.DBox(x1, y1, x2, y2))
    top.shapes(outline_layer).insert(db.DBox(*die))

    # Scale strip right of the die
    die_pixels = pixels - 92
    scale = (die[2] - die[0]) / die_pixels
    step = 14 * scale
    swatch = 9 * scale
    scale_x = die[2] + 8 * scale
    scale_y = die[3] - 32 * scale
    for index, line in enumerate(("usage, %", title)):
        title_text = db.DText(line, db.DTrans(scale_x, die[3] - (6 + index * step / scale) * scale))
        title_text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(title_text)
    labels = ["%d-%d" % (10 * index, 10 * index + 10) for index in range(len(SCALE) - 1)] + ["> 100"]
    for index in range(len(SCALE)):
        y = scale_y - (len(SCALE) - 1 - index) * step
        top.shapes(steps[index]).insert(db.DBox(scale_x, y - swatch, scale_x + swatch, y))
        text = db.DText(labels[index], db.DTrans(scale_x + swatch + 3 * scale, y - swatch / 2))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#e0e0e0")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0")
    view.show_layout(drawing, False)
    view.add_missing_layers()

    # The text layer's frame is the background colour, which hides the
    # origin marks of the scale texts.
    colours = {layer: colour for layer, colour in zip(steps, SCALE)}
    colours[outline_layer] = 0xe0e0e0
    colours[text_layer] = 0x000000
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        index = properties.layer_index()
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 1 if index in (outline_layer, text_layer) else 0
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()

    height = int(round((die[3] - die[1]) / scale)) + 6
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 3 * scale, die[1] - 3 * scale, die[0] + (pixels - 3) * scale, die[3] + 3 * scale))
    view.save_image(path, pixels, height)
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise InputError("no picture written to %s" % path)
    return height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Global-route congestion map of a routed layout")
    parser.add_argument("--guides", required=True, help="route guides of the global router (route.guide)")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed layout, with its GCELLGRID")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--width", type=int, default=360, help="picture width in pixels (default 360)")
    parser.add_argument("--adjustment", type=float, default=ADJUSTMENT,
                        help="share of tracks held back by the router (default %.2f)" % ADJUSTMENT)
    parser.add_argument("--measure", choices=("worst", "total"), default="worst",
                        help="gcell value: worst layer, or demand over capacity of all layers (default worst)")
    arguments = parser.parse_args()

    for path in [arguments.guides, arguments.layout, TECH_LEF] + CELL_LEFS:
        if not os.path.isfile(path):
            print("congestion_map: cannot read %s" % path, file=sys.stderr)
            return 2

    try:
        technology, tech_vias = read_tech(TECH_LEF)
        masters = read_masters(CELL_LEFS)
        layout = read_def(arguments.layout, masters, tech_vias)
        nets, guides = read_guides(arguments.guides, set(technology))
        if not guides:
            raise InputError("no guides on %s to %s in %s" % (ROUTING_LAYERS[0], ROUTING_LAYERS[-1], arguments.guides))
        worst, worst_tracks, total, table = congestion(layout, technology, guides, arguments.adjustment)
        if not worst.size or not sum(row[3] for row in table):
            raise InputError("no demand on any gcell")

        print("%s: %d nets, %d guides on %s-%s, %d x %d gcells, %.0f %% of the free tracks held back" %
              (arguments.guides, nets, len(guides), ROUTING_LAYERS[0], ROUTING_LAYERS[-1],
               worst.shape[1], worst.shape[0], 100 * arguments.adjustment))
        print("  %-6s %12s %12s %10s %8s %12s %12s" %
              ("layer", "free tracks", "capacity", "demand", "usage", "edges > cap", "edges > free"))
        for layer, tracks, room, used, over_room, over_tracks in table:
            print("  %-6s %12d %12d %10d %7.1f%% %12d %12d" %
                  (layer, tracks, room, used, 100.0 * used / max(room, 1), over_room, over_tracks))
        for name, values in (("worst layer", worst), ("all layers", total),
                             ("worst layer, against every free track", worst_tracks)):
            finite = values[numpy.isfinite(values)]
            print("  %s: max %.1f %%, mean %.1f %%, %d gcells over 100 %%, %d over 90 %%" %
                  (name, 100 * finite.max(), 100 * finite.mean(), (values > 1.0).sum(), (values > 0.9).sum()))

        ratio = worst if arguments.measure == "worst" else total
        row, column = numpy.unravel_index(numpy.argmax(ratio), ratio.shape)
        columns, rows = layout["columns"], layout["rows"]
        print("  fullest gcell (%.2f %.2f) - (%.2f %.2f) um, %.1f %%" %
              (columns[column], rows[row], columns[column + 1], rows[row + 1], 100 * ratio[row, column]))

        title = ("max " if arguments.measure == "worst" else "sum ") + "%s-%s" % (ROUTING_LAYERS[0], ROUTING_LAYERS[-1])
        height = draw(arguments.png, layout, ratio, arguments.width, title)
        print("%s: %d x %d px, %s" % (arguments.png, arguments.width, height, title))
    except InputError as error:
        print("congestion_map: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
