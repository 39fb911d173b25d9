# ============================================================================
# layout_picture.py
# Layout picture of a DEF with cells coloured by unit
# ============================================================================
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd png=OUT [-rd width=360]
#         [-rd highlight=NAMES] [-rd window=X0,Y0,X1,Y1]

import os
import re
import sys
from collections import Counter, defaultdict

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
lef_files = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")] + \
    [platform + "/lef/fakeram7_64x21.lef"]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Key, label, colour, instance prefixes
UNITS = [
    ("unpack",     "unpack",        0x4e79a7, ("u_unpack",)),
    ("seed",       "seed",          0xf28e2b, ("u_seed",)),
    ("multiplier", "multiplier",    0x59a14f, ("u_mul",)),
    ("round",      "rounding",      0xe15759, ("u_round",)),
    ("pack",       "pack",          0xb07aa1, ("u_pack",)),
    ("sequencer",  "sequencer",     0xedc948, ("u_sequencer",)),
    ("regport",    "register port", 0x76b7b2, ("u_regport", "u_regbank", "u_reg_reset", "u_sync_request",
                                                "u_sync_acknowledge")),
    ("top",        "issue, result", 0xff9da7, ("u_core_reset", "u_issue_gate", "u_result_gate")),
]
NEUTRAL = ("flow", "flow cells", 0x505050)
SRAM = ("sram", "SRAM", 0xd0d0d0)
PIN = ("pin", "pins", 0xffffff)

# Highlight mode
MARKED = ("marked", "ECO cells", 0xff2020)
GREY_LOGIC = ("grey", "other cells", 0x686868)
GREY_FILL = ("fill", "fill and taps", 0x383838)

UNIT_OF_PREFIX = {prefix: unit[0] for unit in UNITS for prefix in unit[3]}
UNIT_ORDER = {unit[0]: index for index, unit in enumerate(UNITS)}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|TIE)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# Nets wider than this are control fan-outs and would join unrelated units.
FANOUT_LIMIT = 32


def fail(message):
    sys.stderr.write("layout_picture: %s\n" % message)
    raise SystemExit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

layout_file = globals().get("layout")
picture = globals().get("png")
if not layout_file or not picture:
    fail("give -rd layout=FILE -rd png=OUT")
if not re.match(r"^\d+$", globals().get("width", "360")):
    fail("width must be a number of pixels")
pixels = int(globals().get("width", "360"))
if pixels < 240:
    fail("width must be 240 pixels or more, for the legend")

highlight_file = globals().get("highlight")
window_text = globals().get("window")
window = None
if window_text is not None:
    number = r"\s*(-?\d+(?:\.\d+)?)\s*"
    corners = re.match("^%s,%s,%s,%s$" % (number, number, number, number), window_text)
    if not corners:
        fail("window must be X0,Y0,X1,Y1 in microns")
    window = [float(value) for value in corners.groups()]
    if window[2] <= window[0] or window[3] <= window[1]:
        fail("window corners must be lower left, then upper right")

for path in [layout_file] + lef_files + ([highlight_file] if highlight_file else []):
    if not os.path.isfile(path):
        fail("cannot read %s" % path)

sizes = {}
for path in lef_files:
    macro = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

with open(layout_file) as text:
    content = text.read()


def section(name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
    if not match:
        fail("no %s section in %s" % (name, layout_file))
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


match = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
if not match:
    fail("no UNITS in %s" % layout_file)
database_units = float(match.group(1))
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
if not match:
    fail("no DIEAREA in %s" % layout_file)
die = [int(value) / database_units for value in match.groups()]
if window and (window[2] <= die[0] or window[0] >= die[2] or window[3] <= die[1] or window[1] >= die[3]):
    fail("window lies outside the die")

# Components
placement = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
components = {}
for statement in section("COMPONENTS"):
    match = placement.match(statement)
    if not match:
        fail("unplaced or unparsed component: %s" % statement[:120])
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        fail("no LEF for %s (%s)" % (master, name))
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / database_units, int(y) / database_units
    components[unescape(name)] = (master, (left, bottom, left + width, bottom + height))

# Signal pins
pin_shape = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                       r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", re.S)
pins = []
for statement in section("PINS"):
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        continue
    match = pin_shape.search(statement)
    if not match:
        fail("unplaced or unparsed pin: %s" % statement[:120])
    x1, y1, x2, y2, x, y = (int(value) / database_units for value in match.groups())
    pins.append(((x + (x1 + x2) / 2), (y + (y1 + y2) / 2)))

# Nets, without clocks, supplies and wide fan-outs
member = re.compile(r"\( (\S+) (\S+) \)")
net_members = []
for statement in section("NETS"):
    if not statement.startswith("- "):
        fail("unparsed net: %s" % statement[:120])
    head, _, tail = statement.partition(" + ")
    if re.search(r"\bUSE (CLOCK|POWER|GROUND)\b", tail):
        continue
    cells = [unescape(name) for name, _ in member.findall(head) if name != "PIN"]
    if 1 < len(cells) <= FANOUT_LIMIT:
        net_members.append(cells)
del content

# Highlighted instances
marked = set()
if highlight_file:
    with open(highlight_file) as text:
        for line in text:
            name = unescape(line.strip())
            if not name:
                continue
            if name not in components:
                fail("%s in %s is no component of %s" % (name, highlight_file, layout_file))
            marked.add(name)
    if not marked:
        fail("no instance names in %s" % highlight_file)

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

# Synthesis flattens the hierarchy and names most gates _NNN_, so only
# registers, clock gates and SRAMs keep their unit in the name. The other
# gates, and those that timing repair remapped, take the unit that most of
# their nearest named neighbours have. Buffers and inverters added by the
# layout flow stay neutral.
unit_of = {}
flow_cells = set()
physical = set()
srams = set()
for name, (master, _) in components.items():
    if PHYSICAL_ONLY.match(master):
        physical.add(name)
        continue
    if master.startswith("fakeram"):
        srams.add(name)
    prefix = name.split(".")[0]
    if prefix in UNIT_OF_PREFIX:
        unit_of[name] = UNIT_OF_PREFIX[prefix]
    elif "$_" in name:
        unit_of[name] = "top"
    elif not SYNTHESIS_NAME.match(name) and REPEATER.match(master):
        flow_cells.add(name)

nets_of = defaultdict(list)
for index, cells in enumerate(net_members):
    for name in cells:
        if name not in components:
            fail("net member %s is no component" % name)
        nets_of[name].append(index)

frontier = set(unit_of)
label = dict(unit_of)
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for index in nets_of[name]:
            for other in net_members[index]:
                if other not in label:
                    votes[other][label[name]] += 1
    frontier = set()
    for name, counter in votes.items():
        label[name] = max(counter.items(), key=lambda item: (item[1], -UNIT_ORDER[item[0]]))[0]
        frontier.add(name)

logic = [name for name in components if name not in physical and name not in srams]
named = sum(1 for name in logic if name in unit_of)
assigned = Counter()
for name in logic:
    if name not in flow_cells and name in label:
        assigned[label[name]] += 1
unreached = [name for name in logic if name not in flow_cells and name not in label]
if not logic or not sum(assigned.values()):
    fail("no cells to colour in %s" % layout_file)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("picture")
if marked:
    styles = [(MARKED[0], "%s (%d)" % (MARKED[1], len(marked)), MARKED[2]), GREY_LOGIC, GREY_FILL, SRAM, PIN]
    painted = [GREY_FILL, GREY_LOGIC, SRAM, PIN, MARKED]
else:
    styles = [(unit[0], unit[1], unit[2]) for unit in UNITS] + [NEUTRAL, SRAM, PIN]
    painted = [NEUTRAL] + styles[:len(UNITS)] + [SRAM, PIN]
layers = {key: drawing.layer(index + 1, 0) for index, (key, _, _) in enumerate(painted)}
outline_layer = drawing.layer(100, 0)
text_layer = drawing.layer(101, 0)

# A window shows part of the die at the picture's scale, with the legend
# right of it, so every shape outside the window is dropped or clipped.
frame = window or die
die_width, die_height = frame[2] - frame[0], frame[3] - frame[1]
die_pixels = pixels - max(136, 24 + 8 * max(len(style[1]) for style in styles))
scale = die_width / die_pixels
if window and (die_height / scale) < len(styles) * 14 + 4:
    fail("window is too flat for the legend at %d pixels" % pixels)


def clipped(box):
    if not window:
        return box
    left, bottom = max(box[0], frame[0]), max(box[1], frame[1])
    right, upper = min(box[2], frame[2]), min(box[3], frame[3])
    if left >= right or bottom >= upper:
        return None
    return left, bottom, right, upper


for name, (master, box) in components.items():
    box = clipped(box)
    if not box or name in marked:
        continue
    if name in srams:
        key = "sram"
    elif marked:
        key = "fill" if name in physical else "grey"
    elif name in physical or name in flow_cells or name not in label:
        key = "flow"
    else:
        key = label[name]
    top.shapes(layers[key]).insert(pya.DBox(*box))

# Cells are about a pixel wide on the full die, so each highlighted cell is
# drawn at least three pixels wide and high around its centre.
for name in sorted(marked):
    left, bottom, right, upper = components[name][1]
    half_width = max(right - left, 3 * scale) / 2
    half_height = max(upper - bottom, 3 * scale) / 2
    x, y = (left + right) / 2, (bottom + upper) / 2
    box = clipped((x - half_width, y - half_height, x + half_width, y + half_height))
    if box:
        top.shapes(layers["marked"]).insert(pya.DBox(*box))

# Pins are a few nm wide, so each is drawn as a marker of three pixels.
for x, y in pins:
    box = clipped((x - 1.5 * scale, y - 1.5 * scale, x + 1.5 * scale, y + 1.5 * scale))
    if box:
        top.shapes(layers["pin"]).insert(pya.DBox(*box))
top.shapes(outline_layer).insert(pya.DBox(*frame))

# Legend strip right of the die
step = 14 * scale
swatch = 9 * scale
legend_x = frame[2] + 8 * scale
legend_y = frame[3] - 4 * scale
for index, (key, text, _) in enumerate(styles):
    y = legend_y - index * step
    top.shapes(layers[key]).insert(pya.DBox(legend_x, y - swatch, legend_x + swatch, y))
    label_text = pya.DText(text, pya.DTrans(legend_x + swatch + 3 * scale, y - swatch / 2))
    label_text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label_text)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#e0e0e0")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")
view.show_layout(drawing, False)
view.add_missing_layers()

# The text layer's frame is the background colour, which hides the origin
# marks of the legend texts.
colours = {layers[key]: colour for key, _, colour in styles}
colours[outline_layer] = 0x909090
colours[text_layer] = 0x000000
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    index = properties.layer_index()
    colour = colours[index]
    properties.fill_color = colour
    properties.frame_color = 0x707070 if index == layers["sram"] else colour
    properties.dither_pattern = 1 if index in (outline_layer, text_layer) else 0
    properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

height = int(round(die_height / scale)) + 6
view.max_hier()
view.zoom_box(pya.DBox(frame[0] - 3 * scale, frame[1] - 3 * scale, frame[0] + (pixels - 3) * scale,
                       frame[3] + 3 * scale))
view.save_image(picture, pixels, height)
if not os.path.isfile(picture) or not os.path.getsize(picture):
    fail("no picture written to %s" % picture)

# ----------------------------------------------------------------------------
# Caption figures
# ----------------------------------------------------------------------------

total = len(logic)
print("%s: %d cells without taps and fill, %d SRAMs, %d pins, %d x %d px" %
      (picture, total, len(srams), len(pins), pixels, height))
for key, text, colour, _ in UNITS:
    print("  %-14s #%06x %6d cells %5.1f %%" % (text, colour, assigned[key], 100.0 * assigned[key] / total))
print("  %-14s #%06x %6d cells %5.1f %% (buffers and inverters of the layout flow)" %
      (NEUTRAL[1], NEUTRAL[2], len(flow_cells), 100.0 * len(flow_cells) / total))
print("  %-14s #%06x %6d cells %5.1f %% (linked to no named cell)" %
      ("unassigned", NEUTRAL[2], len(unreached), 100.0 * len(unreached) / total))
print("  unit by name %.1f %%, by netlist neighbours %.1f %%" %
      (100.0 * named / total, 100.0 * (sum(assigned.values()) - named) / total))
if marked:
    print("  %-14s #%06x %6d cells from %s" % (MARKED[1], MARKED[2], len(marked), highlight_file))
if window:
    print("  window %.2f %.2f %.2f %.2f um" % tuple(window))
