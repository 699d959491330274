#!/usr/bin/env python3
# Pin table of the hand-off abstract

import argparse
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = {"POWER", "GROUND"}
SIGNAL_USES = {"SIGNAL", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_STATEMENTS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.words.append((word, number))
        self.index = 0

    def at_end(self):
        return self.index >= len(self.words)

    def next(self):
        if self.at_end():
            raise LefError(f"{self.path}: the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, line, text):
        raise LefError(f"{self.path}:{line}: {text}")

    def number(self, word, line):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail(line, f"'{word}' is not a number")


# Read the library, its units and its one macro
def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.at_end():
        word, line = reader.next()
        if word in HEADER_STATEMENTS:
            reader.statement()
        elif word == "UNITS":
            read_units(reader)
        elif word == "MACRO":
            macros.append(read_macro(reader, reader.next()[0], line))
        elif word == "END":
            name, line = reader.next()
            if name != "LIBRARY":
                reader.fail(line, f"cannot parse 'END {name}' outside a macro")
        else:
            reader.fail(line, f"cannot parse statement '{word}'")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, the abstract must hold exactly one")
    return macros[0]


def read_units(reader):
    while True:
        word, line = reader.next()
        if word == "END":
            name, line = reader.next()
            if name != "UNITS":
                reader.fail(line, f"cannot parse 'END {name}' in UNITS")
            return
        if word == "DATABASE" or word in UNIT_STATEMENTS:
            reader.statement()
        else:
            reader.fail(line, f"cannot parse statement '{word}' in UNITS")


def read_macro(reader, name, line):
    macro = {"name": name, "class": None, "size": None, "origin": None, "foreign": None,
             "pins": [], "obstructions": []}
    while True:
        word, line = reader.next()
        if word == "CLASS":
            macro["class"] = " ".join(reader.statement())
        elif word == "FOREIGN":
            words = reader.statement()
            if len(words) not in (1, 3, 4):
                reader.fail(line, "FOREIGN needs a cell name and, optionally, a point and orientation")
            point = tuple(reader.number(value, line) for value in words[1:3])
            macro["foreign"] = (words[0], point, words[3:])
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.fail(line, "ORIGIN needs two coordinates")
            macro["origin"] = tuple(reader.number(value, line) for value in words)
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(line, "SIZE needs the form 'SIZE width BY height'")
            macro["size"] = (reader.number(words[0], line), reader.number(words[2], line))
        elif word in ("SYMMETRY", "SITE"):
            reader.statement()
        elif word == "PIN":
            pin_name, pin_line = reader.next()
            macro["pins"].append(read_pin(reader, pin_name, pin_line))
        elif word == "OBS":
            macro["obstructions"].extend(read_shapes(reader, "OBS"))
        elif word == "END":
            end_name, line = reader.next()
            if end_name != name:
                reader.fail(line, f"'END {end_name}' closes macro {name}")
            if macro["size"] is None:
                reader.fail(line, f"macro {name} has no SIZE")
            return macro
        else:
            reader.fail(line, f"cannot parse statement '{word}' in macro {name}")


def read_pin(reader, name, line):
    pin = {"name": name, "line": line, "direction": "NOT GIVEN", "use": "SIGNAL", "shapes": []}
    while True:
        word, line = reader.next()
        if word in ("DIRECTION", "USE"):
            words = reader.statement()
            if not words:
                reader.fail(line, f"{word} of pin {name} has no value")
            pin[word.lower()] = words[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            reader.statement()
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(reader, f"pin {name}"))
        elif word == "END":
            end_name, line = reader.next()
            if end_name != name:
                reader.fail(line, f"'END {end_name}' closes pin {name}")
            return pin
        else:
            reader.fail(line, f"cannot parse statement '{word}' in pin {name}")


# Read the rectangles of a port or of the obstructions
# Polygons, paths and vias would need geometry that the table does not do, so they fail
# rather than drop out of the edges and the coverage.
def read_shapes(reader, owner):
    shapes = []
    layer = None
    while True:
        word, line = reader.next()
        if word == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail(line, f"LAYER without a name in {owner}")
            layer = words[0]
        elif word == "RECT":
            words = reader.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                reader.fail(line, f"RECT in {owner} needs four coordinates")
            if layer is None:
                reader.fail(line, f"RECT in {owner} before any LAYER")
            x1, y1, x2, y2 = (reader.number(value, line) for value in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("WIDTH", "CLASS"):
            reader.statement()
        elif word == "END":
            return shapes
        else:
            reader.fail(line, f"cannot parse statement '{word}' in {owner}")


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def touched_edges(rect, outline):
    edges = set()
    if rect[3] == outline[3]:
        edges.add("north")
    if rect[2] == outline[2]:
        edges.add("east")
    if rect[1] == outline[1]:
        edges.add("south")
    if rect[0] == outline[0]:
        edges.add("west")
    return edges


def along(rect, edge):
    return (rect[0], rect[2]) if edge in ("north", "south") else (rect[1], rect[3])


def covers(rects, box):
    xs = sorted({box[0], box[2]} | {min(max(value, box[0]), box[2]) for rect in rects
                                     for value in (rect[0], rect[2])})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        reach = box[1]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < box[3]:
            return False
    return True


def um(value):
    return f"{value:.3f}"


def bus_text(base, bits):
    if bits == [None]:
        return base
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    text = ",".join(str(high) if high == low else f"{high}:{low}" for high, low in ranges)
    return f"{base}[{text}]"


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def join_words(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# Place each signal pin on its edge
def signal_edges(pins, outline, path):
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        touched = set()
        for _, rect in pin["shapes"]:
            touched |= touched_edges(rect, outline)
        if not touched:
            raise LefError(f"{path}:{pin['line']}: pin {pin['name']} lies on no edge of the outline")
        if len(touched) > 1:
            raise LefError(f"{path}:{pin['line']}: pin {pin['name']} touches the "
                           f"{join_words(sorted(touched))} edges")
        edge = touched.pop()
        low = min(along(rect, edge)[0] for _, rect in pin["shapes"])
        high = max(along(rect, edge)[1] for _, rect in pin["shapes"])
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        edges[edge].append({"pin": pin, "low": low, "high": high, "base": base, "bit": bit,
                            "layers": {layer for layer, _ in pin["shapes"]}})
    for placed in edges.values():
        placed.sort(key=lambda entry: (entry["low"], entry["high"], entry["pin"]["name"]))
    return edges


# Cut an edge into groups at its gaps and list each bus or pin of a group as one row
def edge_rows(placed):
    steps = [after["low"] - before["low"] for before, after in zip(placed, placed[1:])]
    closest = min((step for step in steps if step > 0), default=None)
    groups = [placed[:1]]
    for step, entry in zip(steps, placed[1:]):
        if closest is not None and step > 2 * closest:
            groups.append([])
        groups[-1].append(entry)
    rows = []
    for group in groups:
        by_key = {}
        for entry in group:
            key = (entry["base"], entry["bit"] is None)
            if key not in by_key:
                by_key[key] = {"base": entry["base"], "entries": []}
                rows.append(by_key[key])
            by_key[key]["entries"].append(entry)
    return rows


def signal_tables(edges):
    lines = []
    for edge in EDGES:
        placed = edges[edge]
        if not placed:
            lines += [f"No signal pin lies on the {edge} edge.", ""]
            continue
        lines += [f".. list-table:: {edge.capitalize()} edge", "   :header-rows: 1",
                  "   :widths: 40 12 10 14 14 10", ""]
        lines += table_row(["Pins", "Direction", "Layer", "From (um)", "To (um)", "Count"])
        for row in edge_rows(placed):
            entries = row["entries"]
            bits = [entry["bit"] for entry in entries]
            directions = sorted({entry["pin"]["direction"].lower() for entry in entries})
            layers = sorted(set().union(*(entry["layers"] for entry in entries)))
            lines += table_row([f"``{bus_text(row['base'], bits)}``", ", ".join(directions),
                                ", ".join(layers), um(min(entry["low"] for entry in entries)),
                                um(max(entry["high"] for entry in entries)), str(len(entries))])
        lines += table_row(["Total", "", "", um(placed[0]["low"]),
                            um(max(entry["high"] for entry in placed)), str(len(placed))])
        lines.append("")
    return lines


# Describe the straps of each supply pin and layer
# A shape that lies wholly inside another adds no area, so it is counted but not taken as a strap.
def supply_rows(pins, outline):
    rows = []
    notes = []
    for pin in pins:
        layers = []
        for layer, _ in pin["shapes"]:
            if layer not in layers:
                layers.append(layer)
        for layer in layers:
            rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            inner = [rect for index, rect in enumerate(rects)
                     if any(other_index != index and inside(rect, other)
                            and (other != rect or other_index < index)
                            for other_index, other in enumerate(rects))]
            straps = [rect for rect in rects if rect not in inner]
            if len(inner) == len(rects):
                straps = sorted(set(rects))
                inner = []
            vertical = [rect[3] - rect[1] > rect[2] - rect[0] for rect in straps]
            directions = sorted({"vertical" if flag else "horizontal" for flag in vertical})
            widths = sorted({min(rect[2] - rect[0], rect[3] - rect[1]) for rect in straps})
            lengths = sorted({max(rect[2] - rect[0], rect[3] - rect[1]) for rect in straps})
            if len(directions) == 1:
                axis = 0 if vertical[0] else 1
                centres = sorted((rect[axis] + rect[axis + 2]) / 2 for rect in straps)
                pitches = sorted({after - before for before, after in zip(centres, centres[1:])})
                if not pitches:
                    pitch = "none"
                elif len(pitches) == 1:
                    pitch = um(pitches[0])
                else:
                    pitch = f"{um(pitches[0])} to {um(pitches[-1])}"
                span = f"{um(centres[0])} to {um(centres[-1])}"
            else:
                pitch = "mixed"
                span = "mixed"
            rows.append([f"``{pin['name']}``", pin["use"], layer, str(len(rects)), str(len(straps)),
                         ", ".join(directions), ", ".join(um(value) for value in widths),
                         ", ".join(um(value) for value in lengths), pitch, span])
            if inner:
                sizes = sorted({(rect[2] - rect[0], rect[3] - rect[1]) for rect in inner})
                touched = set()
                for rect in inner:
                    touched |= touched_edges(rect, outline)
                where = [edge for edge in EDGES if edge in touched]
                size_text = join_words([f"{um(width)} by {um(height)} um" for width, height in sizes])
                edge_text = ""
                if where:
                    edge_text = f", on the {join_words(where)} edge{'s' if len(where) > 1 else ''}"
                notes.append(f"{len(inner)} of the {len(rects)} ``{pin['name']}`` shapes on {layer} lie "
                             f"wholly inside its straps ({size_text}{edge_text}).")
    return rows, notes


def table_row(cells):
    lines = [f"   * - {cells[0]}".rstrip()]
    lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=96) + [""]


# Write the table as reStructuredText
def render(macro):
    origin = macro["origin"] or (Decimal(0), Decimal(0))
    width, height = macro["size"]
    outline = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    path = macro["path"]

    signals = []
    supplies = []
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise LefError(f"{path}:{pin['line']}: pin {pin['name']} has no shape")
        for _, rect in pin["shapes"]:
            if not inside(rect, outline):
                raise LefError(f"{path}:{pin['line']}: pin {pin['name']} has a shape outside "
                               "the outline")
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
        elif pin["use"] in SIGNAL_USES:
            signals.append(pin)
        else:
            raise LefError(f"{path}:{pin['line']}: pin {pin['name']} has an unknown USE {pin['use']}")
    for layer, rect in macro["obstructions"]:
        if not inside(rect, outline):
            raise LefError(f"{path}: an obstruction on {layer} lies outside the outline")
    edges = signal_edges(signals, outline, path)

    lines = [".. Generated by scripts/pin_table.py from the hand-off LEF. Do not edit this file by",
             "   hand, run make pin-table to write it again.", "",
             "Pins of the abstract", "--------------------", ""]
    lines += paragraph(f"The abstract of ``{macro['name']}`` gives its outline, its "
                       f"{counted(len(signals), 'signal pin')}, its "
                       f"{counted(len(supplies), 'supply pin')} and its obstructions. Coordinates "
                       "are in um, in the abstract's own frame.")

    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 30 70", ""]
    lines += table_row(["Property", "Value"])
    lines += table_row(["Macro", f"``{macro['name']}``"])
    lines += table_row(["Class", macro["class"] or "not given"])
    lines += table_row(["Size", f"{um(width)} by {um(height)} um"])
    if macro["origin"] is None:
        lines += table_row(["Origin", "0.000, 0.000 (no ORIGIN statement, so the LEF default)"])
    else:
        lines += table_row(["Origin", f"{um(origin[0])}, {um(origin[1])}"])
    corners = f"({um(outline[0])}, {um(outline[1])}) to ({um(outline[2])}, {um(outline[3])})"
    lines += table_row(["Outline", corners])
    if macro["foreign"]:
        cell, point, orient = macro["foreign"]
        at = f" at {um(point[0])}, {um(point[1])}" if point else ""
        lines += table_row(["Foreign", " ".join([f"``{cell}``{at}"] + orient)])
    lines.append("")

    lines += ["Signal pins", "~~~~~~~~~~~", ""]
    lines += paragraph("Each signal pin lies on the edge of the outline that its shapes touch. The rows "
                       "run from west to east on the north and south edges and from south to north on "
                       "the east and west edges, and a span runs from the start of a row's first pin to "
                       "the end of its last. An edge is cut into groups wherever two neighbouring pins "
                       "lie more than twice its closest pin spacing apart, and a row holds one pin, or "
                       "the bits of one bus within a group. Where the spans of two rows overlap, their "
                       "pins alternate along the edge.")
    lines += signal_tables(edges)

    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    if supplies:
        rows, notes = supply_rows(supplies, outline)
        lines += paragraph("A strap's width is taken across it and its length along it, and the centres "
                           "give the first and the last strap.")
        lines += [".. list-table::", "   :header-rows: 1", "   :widths: 8 8 6 7 7 10 9 9 9 17", ""]
        lines += table_row(["Pin", "Use", "Layer", "Shapes", "Straps", "Direction", "Width (um)",
                            "Length (um)", "Pitch (um)", "Centres (um)"])
        for row in rows:
            lines += table_row(row)
        lines.append("")
        for note in notes:
            lines += paragraph(note)
    else:
        lines += ["The abstract has no supply pins.", ""]

    lines += ["Obstructions", "~~~~~~~~~~~~", ""]
    layers = []
    for layer, _ in macro["obstructions"]:
        if layer not in layers:
            layers.append(layer)
    if layers:
        lines += [".. list-table::", "   :header-rows: 1", "   :widths: 30 30 40", ""]
        lines += table_row(["Layer", "Shapes", "Covers the whole outline"])
        for layer in layers:
            rects = [rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
            lines += table_row([layer, str(len(rects)), "yes" if covers(rects, outline) else "no"])
        lines.append("")
    else:
        lines += ["The abstract has no obstructions.", ""]

    return "\n".join(lines).rstrip("\n") + "\n", len(signals), len(supplies), len(layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--check", metavar="FILE")
    args = parser.parse_args()
    if (args.output is None) == (args.check is None):
        parser.error("give either an output file or --check FILE")

    lef = Path(args.lef)
    print(f"pin_table: reading {lef}")
    try:
        if not lef.is_file():
            raise LefError(f"no LEF at {lef}")
        macro = read_lef(lef)
        macro["path"] = lef
        text, signals, supplies, layers = render(macro)
    except LefError as error:
        print(f"pin_table: FAIL, {error}")
        return 1
    print(f"pin_table: {counted(signals, 'signal pin')}, {counted(supplies, 'supply pin')}, "
          f"{counted(layers, 'obstruction layer')}")

    if args.output:
        Path(args.output).write_text(text)
        print(f"pin_table: wrote {args.output}")
        return 0

    target = Path(args.check)
    if not target.is_file():
        print(f"pin_table: FAIL, no table at {target} to check")
        return 1
    expected = text.splitlines(keepends=True)
    found = target.read_text().splitlines(keepends=True)
    for number in range(max(len(expected), len(found))):
        want = expected[number] if number < len(expected) else "(end of table)"
        have = found[number] if number < len(found) else "(end of file)"
        if want != have:
            print(f"pin_table: FAIL, {target} differs from the LEF at line {number + 1}")
            print(f"pin_table:   from the LEF: {want.rstrip()}")
            print(f"pin_table:   in {target}: {have.rstrip()}")
            return 1
    print(f"pin_table: PASS, {target} matches the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
