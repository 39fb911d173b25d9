#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# LEF abstract against the released reference
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

REFERENCE = "tests/cases/abstract_release13.lef"
OUTLINE = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")
SUPPLY_USES = ("POWER", "GROUND")
LISTED = 50

# Operand A and result buses whose bits are placed in pairs
PAIR_FIRST = re.compile(r"^issue_operand_a\[(\d+)\]$")
PAIR_SECOND = "result_data[%s]"

HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                   "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                   "USEMINSPACING", "FIXEDMASK"}
MACRO_KEYWORDS = set(OUTLINE) | {"SITE", "EEQ", "LEQ", "PROPERTY"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
PORT_KEYWORDS = {"CLASS", "LAYER", "WIDTH", "RECT", "POLYGON", "VIA"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return word
    if not value.is_finite():
        return word
    return format(value.normalize(), "f")


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path, encoding="ascii") as text:
                lines = text.read().splitlines()
        except UnicodeDecodeError as error:
            raise Unreadable("%s: not a text file (%s)" % (path, error.reason))
        for line_number, line in enumerate(lines, 1):
            for word in re.findall(r'"[^"]*"|[^\s"]+', line):
                if word.startswith("#"):
                    break
                self.items.append((word, line_number))
            if '"' in re.sub(r'"[^"]*"', "", line.split("#")[0]):
                raise Unreadable("%s:%d: unclosed quote" % (path, line_number))
        self.position = 0

    def fail(self, message):
        if self.position < len(self.items):
            line_number = self.items[self.position][1]
        else:
            line_number = self.items[-1][1] if self.items else 0
        raise Unreadable("%s:%d: %s" % (self.path, line_number, message))

    def done(self):
        return self.position >= len(self.items)

    def next(self, what):
        if self.done():
            self.fail("file ends inside %s" % what)
        word = self.items[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def statement(self, what):
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            if word.endswith(";") and len(word) > 1:
                words.append(word[:-1])
                return words
            words.append(word)

    def block_end(self, name, what):
        word = self.next(what)
        if word != name:
            self.fail("END %s closes %s" % (word, what))


def read_port(tokens, pin):
    shapes = []
    layer = None
    what = "a PORT of pin %s" % pin
    while True:
        keyword = tokens.next(what)
        if keyword == "END":
            return shapes
        if keyword not in PORT_KEYWORDS:
            tokens.fail("%s is not read in %s" % (keyword, what))
        words = tokens.statement(what)
        if keyword == "LAYER":
            if not words:
                tokens.fail("LAYER without a name in %s" % what)
            layer = words[0]
            continue
        if keyword in ("CLASS", "WIDTH"):
            continue
        if "ITERATE" in words:
            tokens.fail("ITERATE is not read in %s" % what)
        if words[:1] == ["MASK"]:
            words = words[2:]
        if keyword == "VIA":
            if len(words) < 3:
                tokens.fail("VIA needs a point and a name in %s" % what)
            shapes.append(("VIA", words[-1]) + tuple(number(word) for word in words[:2]))
            continue
        if layer is None:
            tokens.fail("%s before any LAYER in %s" % (keyword, what))
        values = [number(word) for word in words]
        if keyword == "RECT":
            if len(values) != 4:
                tokens.fail("RECT needs four numbers in %s" % what)
            try:
                x0, y0, x1, y1 = [Decimal(value) for value in values]
            except InvalidOperation:
                tokens.fail("RECT with a word that is not a number in %s" % what)
            corners = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((layer, "RECT") + tuple(number(str(value)) for value in corners))
        else:
            if len(values) < 6 or len(values) % 2:
                tokens.fail("POLYGON needs three or more points in %s" % what)
            shapes.append((layer, "POLYGON") + tuple(values))


def read_pin(tokens, name):
    pin = {"name": name, "DIRECTION": None, "USE": None, "other": [], "ports": []}
    what = "pin %s" % name
    while True:
        keyword = tokens.next(what)
        if keyword == "END":
            tokens.block_end(name, what)
            break
        if keyword == "PORT":
            pin["ports"].append(sorted(read_port(tokens, name)))
            continue
        if keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
            tokens.fail("%s is not read in %s" % (keyword, what))
        words = tokens.statement(what)
        if keyword in ("DIRECTION", "USE"):
            pin[keyword] = " ".join(words)
        else:
            pin["other"].append(" ".join([keyword] + [number(word) for word in words]))
    pin["ports"].sort()
    pin["other"].sort()
    return pin


def read_obstructions(tokens):
    statements = []
    while True:
        keyword = tokens.next("OBS")
        if keyword == "END":
            return statements
        statements.append(" ".join([keyword] + [number(word) for word in tokens.statement("OBS")]))


def read_macro(tokens, name):
    macro = {"name": name, "pins": [], "obstructions": []}
    what = "MACRO %s" % name
    while True:
        keyword = tokens.next(what)
        if keyword == "END":
            tokens.block_end(name, what)
            return macro
        if keyword == "PIN":
            pin_name = tokens.next(what)
            if any(pin["name"] == pin_name for pin in macro["pins"]):
                tokens.fail("pin %s is given twice" % pin_name)
            macro["pins"].append(read_pin(tokens, pin_name))
        elif keyword == "OBS":
            macro["obstructions"].append(read_obstructions(tokens))
        elif keyword in MACRO_KEYWORDS:
            words = tokens.statement(what)
            if keyword in OUTLINE:
                if keyword in macro:
                    tokens.fail("a second %s in %s" % (keyword, what))
                macro[keyword] = " ".join(number(word) for word in words)
        else:
            tokens.fail("%s is not read in %s" % (keyword, what))


def read_abstract(path):
    tokens = Tokens(path)
    macro = None
    closed = False
    while not tokens.done():
        keyword = tokens.next("the library")
        if keyword == "MACRO":
            if macro is not None:
                tokens.fail("a second MACRO")
            macro = read_macro(tokens, tokens.next("MACRO"))
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.next("END LIBRARY")
            closed = True
            if not tokens.done():
                tokens.fail("text after END LIBRARY")
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens.next(keyword) == "END" and tokens.peek() == keyword):
                pass
            tokens.next(keyword)
        elif keyword in HEADER_KEYWORDS:
            tokens.statement(keyword)
        else:
            tokens.fail("%s is not read at library level" % keyword)

    # Sections every abstract must have
    if macro is None:
        raise Unreadable("%s: no MACRO" % path)
    if not closed:
        raise Unreadable("%s: no END LIBRARY, so the file may be cut short" % path)
    for keyword in ("SIZE", "CLASS"):
        if keyword not in macro:
            raise Unreadable("%s: MACRO %s has no %s" % (path, macro["name"], keyword))
    if not re.match(r"^\S+ BY \S+$", macro["SIZE"]):
        raise Unreadable("%s: SIZE %s is not 'width BY height'" % (path, macro["SIZE"]))
    if not macro["pins"]:
        raise Unreadable("%s: MACRO %s has no PIN" % (path, macro["name"]))
    for use in SUPPLY_USES:
        if not any(pin["USE"] == use for pin in macro["pins"]):
            raise Unreadable("%s: MACRO %s has no pin with USE %s" % (path, macro["name"], use))
    return macro


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(shape):
    return " ".join(shape)


def layers_of(pin):
    return sorted({shape[0] for port in pin["ports"] for shape in port if shape[0] != "VIA"})


def die_size(macro):
    width, _, height = macro["SIZE"].split()
    try:
        return Decimal(width), Decimal(height)
    except InvalidOperation:
        raise Unreadable("SIZE %s is not two numbers" % macro["SIZE"])


def edge_of(shape, size):
    """Die edge that a RECT touches, with its width and height."""
    x0, y0, x1, y1 = (Decimal(value) for value in shape[2:6])
    width, height = size
    edges = [label for label, touches in (("west", x0 == 0), ("east", x1 == width),
                                          ("south", y0 == 0), ("north", y1 == height)) if touches]
    return (shape[0], "RECT", number(str(x1 - x0)), number(str(y1 - y0)), "+".join(edges) or "inside")


def signature(shape, size):
    if shape[1] == "RECT" and size is not None:
        return edge_of(shape, size)
    return shape


def compare_pin(reference, new, sizes=None):
    """Differences of one pin. With sizes (reference and new die), shapes
    are compared by layer, size and die edge, so that they may move with a
    new outline."""
    differences = []
    name = reference["name"]
    for keyword in ("DIRECTION", "USE"):
        if reference[keyword] != new[keyword]:
            differences.append("pin %s: %s %s, reference %s" % (name, keyword, new[keyword] or "absent",
                                                               reference[keyword] or "absent"))
    if reference["other"] != new["other"]:
        differences.append("pin %s: statements %s, reference %s" % (name, "; ".join(new["other"]) or "none",
                                                                    "; ".join(reference["other"]) or "none"))
    if layers_of(reference) != layers_of(new):
        differences.append("pin %s: layers %s, reference %s" % (name, " ".join(layers_of(new)) or "none",
                                                                " ".join(layers_of(reference)) or "none"))
    if sizes is not None:
        if len(reference["ports"]) != len(new["ports"]):
            differences.append("pin %s: %d PORTs, reference %d" % (name, len(new["ports"]),
                                                                   len(reference["ports"])))
        if reference["USE"] in SUPPLY_USES:
            # Supply straps span the die, so their number and length follow it.
            return differences
        old_shapes = sorted(signature(shape, sizes[0]) for port in reference["ports"] for shape in port)
        new_shapes = sorted(signature(shape, sizes[1]) for port in new["ports"] for shape in port)
        if old_shapes != new_shapes:
            differences.append("pin %s: shapes %s, reference %s" % (
                name, "; ".join(shape_text(shape) for shape in new_shapes) or "none",
                "; ".join(shape_text(shape) for shape in old_shapes) or "none"))
    elif reference["ports"] != new["ports"]:
        if len(reference["ports"]) != len(new["ports"]):
            differences.append("pin %s: %d PORTs, reference %d" % (name, len(new["ports"]),
                                                                   len(reference["ports"])))
        old_shapes = sorted(shape for port in reference["ports"] for shape in port)
        new_shapes = sorted(shape for port in new["ports"] for shape in port)
        for shape in new_shapes:
            if shape not in old_shapes:
                differences.append("pin %s: shape %s not in the reference" % (name, shape_text(shape)))
        for shape in old_shapes:
            if shape not in new_shapes:
                differences.append("pin %s: reference shape %s missing" % (name, shape_text(shape)))
        if old_shapes == new_shapes:
            differences.append("pin %s: same shapes grouped into other PORTs" % name)
    return differences


def centre_y(pin):
    rects = [shape for port in pin["ports"] for shape in port if shape[1] == "RECT"]
    if not rects:
        return None
    return sum((Decimal(shape[3]) + Decimal(shape[5])) / 2 for shape in rects) / len(rects)


def pair_offsets(pins):
    offsets = {}
    for name, pin in pins.items():
        match = PAIR_FIRST.match(name)
        if not match:
            continue
        partner = pins.get(PAIR_SECOND % match.group(1))
        first_y = centre_y(pin)
        second_y = centre_y(partner) if partner else None
        if first_y is None or second_y is None:
            offsets[int(match.group(1))] = None
        else:
            offsets[int(match.group(1))] = second_y - first_y
    return offsets


def check_alignment(reference_pins, new_pins):
    expected = pair_offsets(reference_pins)
    found = pair_offsets(new_pins)
    if not expected or any(offset is None for offset in expected.values()):
        raise Unreadable("the reference has no complete operand A and result pairs")
    differences = []
    kept = 0
    for bit in sorted(expected):
        offset = found.get(bit)
        if offset is None:
            differences.append("alignment: bit %d has no operand A or result pin with a RECT" % bit)
        elif offset != expected[bit]:
            differences.append("alignment: result bit %d is %s um from operand A bit %d, reference %s um"
                               % (bit, number(str(offset)), bit, number(str(expected[bit]))))
        else:
            kept += 1
    for bit in sorted(set(found) - set(expected)):
        differences.append("alignment: pair %d is not in the reference" % bit)
    offsets = sorted({number(str(offset)) for offset in expected.values()})
    summary = ("operand A bit i and result bit i, %d of %d pairs at the reference offset (%s um)"
               % (kept, len(expected), ", ".join(offsets)))
    return summary, differences


def compare(reference, new, new_outline=False, moved=()):
    """With new_outline the die size may differ, and each pin's shapes are
    held to their layer, size and die edge instead of their position. Pins
    named in moved keep their name, direction, use and place in the order,
    and may change their shapes."""
    differences = []
    lines = []
    sizes = (die_size(reference), die_size(new)) if new_outline else None

    # Outline
    if reference["name"] != new["name"]:
        differences.append("outline: MACRO %s, reference %s" % (new["name"], reference["name"]))
    for keyword in OUTLINE:
        old_value = reference.get(keyword)
        new_value = new.get(keyword)
        if old_value != new_value and not (new_outline and keyword == "SIZE"):
            differences.append("outline: %s %s, reference %s" % (keyword, new_value or "absent",
                                                                 old_value or "absent"))
    outline = ", ".join("%s %s" % (keyword, reference.get(keyword) or "absent") for keyword in OUTLINE)
    if new_outline:
        outline += "; SIZE here %s, not compared" % new.get("SIZE")
    lines.append(("outline", "%s (%s)" % ("equal" if not differences else "DIFFERS", outline)))

    # Pins added, missing and changed
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    start = len(differences)
    for name in new_pins:
        if name not in reference_pins:
            differences.append("pin %s: added (not in the reference)" % name)
    moved_lines = []
    for name in moved:
        if name not in reference_pins or name not in new_pins:
            differences.append("pin %s: named as moved, but not in both abstracts" % name)
    for name in reference_pins:
        if name not in new_pins:
            differences.append("pin %s: missing" % name)
        elif name in moved:
            pin_differences = compare_pin(reference_pins[name], new_pins[name], sizes)
            kept = [text for text in pin_differences if "shape" not in text and "layers" not in text]
            differences.extend(kept)
            moved_lines.append("%s (%s, reference %s)" % (
                name, "; ".join(shape_text(signature(shape, sizes[1] if sizes else None))
                                for port in new_pins[name]["ports"] for shape in port),
                "; ".join(shape_text(signature(shape, sizes[0] if sizes else None))
                          for port in reference_pins[name]["ports"] for shape in port)))
        else:
            differences.extend(compare_pin(reference_pins[name], new_pins[name], sizes))
    lines.append(("pins", "%s (%d in the reference, %d here%s)" % (
        "equal" if len(differences) == start else "DIFFER", len(reference_pins), len(new_pins),
        "; layer, size and edge of each shape" if new_outline else "")))
    if moved_lines:
        lines.append(("moved", "; ".join(moved_lines)))

    # Pin order
    common = set(reference_pins) & set(new_pins)
    old_order = [pin["name"] for pin in reference["pins"] if pin["name"] in common]
    new_order = [pin["name"] for pin in new["pins"] if pin["name"] in common]
    same_order = old_order == new_order
    if not same_order:
        place = next(index for index, (old, new_name) in enumerate(zip(old_order, new_order))
                     if old != new_name)
        differences.append("pin order: position %d holds %s, reference %s" % (place + 1, new_order[place],
                                                                             old_order[place]))
    lines.append(("pin order", "equal" if same_order else "DIFFERS"))

    # Supply pins
    old_supply = [pin["name"] for pin in reference["pins"] if pin["USE"] in SUPPLY_USES]
    new_supply = [pin["name"] for pin in new["pins"] if pin["USE"] in SUPPLY_USES]
    supply_equal = old_supply == new_supply and all(
        not compare_pin(reference_pins[name], new_pins[name], sizes) for name in old_supply)
    if old_supply != new_supply:
        differences.append("supply pins: %s, reference %s" % (" ".join(new_supply) or "none",
                                                             " ".join(old_supply)))
    described = ", ".join("%s (%s, %s, %d shapes)" % (name, reference_pins[name]["USE"],
                                                      " ".join(layers_of(reference_pins[name])),
                                                      sum(len(port) for port in reference_pins[name]["ports"]))
                          for name in old_supply)
    lines.append(("supply pins", "%s (%s)" % ("equal" if supply_equal else "DIFFER", described)))

    # Operand A and result alignment
    summary, misaligned = check_alignment(reference_pins, new_pins)
    differences.extend(misaligned)
    lines.append(("alignment", "%s (%s)" % ("kept" if not misaligned else "BROKEN", summary)))

    # Obstructions are reported and not judged, because the cells under them
    # may change from one layout to the next.
    same_obstructions = reference["obstructions"] == new["obstructions"]
    lines.append(("obstructions", "%s, not compared" % ("equal" if same_obstructions else "differ")))
    return lines, differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the released reference")
    parser.add_argument("lef", help="LEF abstract to check")
    parser.add_argument("--reference", default=REFERENCE, help="LEF abstract of the released macro")
    parser.add_argument("--moved", nargs="+", default=[], metavar="PIN",
                        help="pins that may take other shapes, layers and edges")
    parser.add_argument("--new-outline", action="store_true",
                        help="the die size may differ; each pin keeps its layers, shape sizes, die edge "
                             "and order, and the supply pins their names and layers")
    arguments = parser.parse_args()

    print("%s against %s%s" % (arguments.lef, arguments.reference,
                               " (new outline)" if arguments.new_outline else ""))
    try:
        reference = read_abstract(arguments.reference)
        new = read_abstract(arguments.lef)
        lines, differences = compare(reference, new, arguments.new_outline, arguments.moved)
    except (OSError, Unreadable) as error:
        print("check_abstract: %s" % error)
        print("ABSTRACT CHECK FAILED (not checked)")
        return 2

    for label, text in lines:
        print("  %-13s %s" % (label, text))
    if differences:
        print()
        for difference in differences[:LISTED]:
            print("  " + difference)
        if len(differences) > LISTED:
            print("  and %d more" % (len(differences) - LISTED))
        plural = "" if len(differences) == 1 else "s"
        print("ABSTRACT CHECK FAILED (%d difference%s)" % (len(differences), plural))
        return 1
    print("ABSTRACT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
