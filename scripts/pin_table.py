#!/usr/bin/env python3
"""Pin, supply and obstruction tables of the block's LEF abstract, as reStructuredText."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ["west", "east", "south", "north"]
SHORTEST_RANGE = 3
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class LefError(Exception):
    pass


# Tokens

def tokens(text):
    """(token, line) pairs, with comments removed and quoted strings kept whole."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|;|[^\s;"]+', line):
            if match.group(0).startswith("#"):
                break
            found.append((match.group(0), number))
    return found


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0
        self.units = None

    def line(self):
        return self.items[max(self.at - 1, 0)][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def next(self):
        if self.at >= len(self.items):
            raise LefError("the file ends inside a statement")
        token = self.items[self.at][0]
        self.at += 1
        return token

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def statement(self):
        """Tokens up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        if (found := self.next()) != word:
            self.fail(f"expected {word}, found {found}")

    def length(self, word):
        """A length in database units, which must fall on the database grid."""
        if self.units is None:
            self.fail("a length comes before DATABASE MICRONS")
        try:
            value = Decimal(word) * self.units
        except InvalidOperation:
            self.fail(f"{word} is not a number")
        if value != value.to_integral_value():
            self.fail(f"{word} is off the database grid")
        return int(value)


# LEF grammar, as far as a block abstract uses it

def read_lef(text):
    reader = Reader(text)
    macros = []
    while (word := reader.next()) != "END":
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            read_units(reader)
        elif word == "MACRO":
            macros.append(read_macro(reader))
        else:
            reader.fail(f"unexpected {word} at the top level")
    reader.expect("LIBRARY")
    if reader.peek() is not None:
        reader.fail("text after END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"expected one MACRO, found {len(macros)}")
    macros[0]["units"] = reader.units
    return macros[0]


def read_units(reader):
    while (word := reader.next()) != "END":
        if word != "DATABASE":
            reader.fail(f"unexpected {word} in UNITS")
        words = reader.statement()
        if len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
            reader.fail("DATABASE MICRONS needs one whole number")
        reader.units = int(words[1])
    reader.expect("UNITS")


def read_macro(reader):
    macro = {"name": reader.next(), "pins": {}, "obstructions": {}, "size": None}
    while (word := reader.next()) != "END":
        if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            reader.statement()
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2 or any(reader.length(value) != 0 for value in words):
                reader.fail("only ORIGIN 0 0 is handled")
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE needs width BY height")
            macro["size"] = (reader.length(words[0]), reader.length(words[2]))
        elif word == "PIN":
            pin = read_pin(reader)
            if pin["name"] in macro["pins"]:
                reader.fail(f"pin {pin['name']} is defined twice")
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            for layer, rects in read_shapes(reader, "OBS").items():
                macro["obstructions"].setdefault(layer, []).extend(rects)
        else:
            reader.fail(f"unexpected {word} in MACRO {macro['name']}")
    reader.expect(macro["name"])
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    return macro


def read_pin(reader):
    pin = {"name": reader.next(), "direction": None, "use": "SIGNAL", "shapes": {}}
    while (word := reader.next()) != "END":
        if word in ("DIRECTION", "USE"):
            words = reader.statement()
            if not words:
                reader.fail(f"{word} without a value in PIN {pin['name']}")
            pin[word.lower()] = words[0].lower() if word == "DIRECTION" else words[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            reader.statement()
        elif word == "PORT":
            for layer, rects in read_shapes(reader, "PORT").items():
                pin["shapes"].setdefault(layer, []).extend(rects)
        else:
            reader.fail(f"unexpected {word} in PIN {pin['name']}")
    reader.expect(pin["name"])
    if pin["direction"] is None or not pin["shapes"]:
        raise LefError(f"pin {pin['name']} lacks a DIRECTION or a shape")
    return pin


def read_shapes(reader, block):
    """{layer: [(x1, y1, x2, y2)]} of a PORT or OBS block, rectangles only."""
    shapes = {}
    layer = None
    while (word := reader.next()) != "END":
        if word == "LAYER":
            words = reader.statement()
            layer = words[0]
            if len(words) != 1:
                reader.fail(f"LAYER {layer} with options is not handled")
            shapes.setdefault(layer, [])
        elif word == "RECT":
            words = reader.statement()
            if layer is None or len(words) != 4:
                reader.fail("RECT needs a LAYER and four coordinates")
            x1, y1, x2, y2 = (reader.length(value) for value in words)
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            reader.fail(f"unexpected {word} in {block}; only LAYER and RECT are handled")
    return shapes


# Placing pins on edges

def place(pin, size, units):
    """(edge, layer, position along the edge, width, depth) of a signal pin."""
    width, height = size
    if len(pin["shapes"]) != 1:
        raise LefError(f"pin {pin['name']} has shapes on {len(pin['shapes'])} layers")
    layer, rects = next(iter(pin["shapes"].items()))
    x1 = min(rect[0] for rect in rects)
    y1 = min(rect[1] for rect in rects)
    x2 = max(rect[2] for rect in rects)
    y2 = max(rect[3] for rect in rects)
    touching = [edge for edge, touches in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if touches]
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        corners = " ".join(micron(value, units) for value in (x1, y1, x2, y2))
        raise LefError(f"pin {pin['name']} ({corners}) touches {where} of the outline")
    edge = touching[0]
    if edge in ("west", "east"):
        return edge, layer, (y1 + y2) / 2, y2 - y1, x2 - x1
    return edge, layer, (x1 + x2) / 2, x2 - x1, y2 - y1


def rows(pins, size, units):
    """Table rows of the signal pins, with regular runs of bus bits joined into ranges."""
    placed = {}
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            placed[pin["name"]] = place(pin, size, units) + (pin["direction"],)
    positions = {edge: sorted(entry[2] for entry in placed.values() if entry[0] == edge) for edge in EDGES}

    buses = {}
    singles = []
    for name in placed:
        match = BIT.match(name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)

    table = [(name, None, None, placed[name]) for name in singles]
    for bus, indices in buses.items():
        indices.sort()
        entries = [placed[f"{bus}[{index}]"] for index in indices]

        def alike(first, second):
            one, two = entries[first], entries[second]
            if indices[second] != indices[first] + 1 or one[:2] != two[:2] or one[3:] != two[3:]:
                return False
            low, high = sorted((one[2], two[2]))
            return not any(low < position < high for position in positions[one[0]])

        start = 0
        while start < len(indices):
            end = start
            if start + 1 < len(indices) and alike(start, start + 1):
                step = entries[start + 1][2] - entries[start][2]
                end = start + 1
                while end + 1 < len(indices) and alike(end, end + 1) and entries[end + 1][2] - entries[end][2] == step:
                    end += 1
            if end - start + 1 >= SHORTEST_RANGE:
                table.append((f"{bus}[{indices[start]}:{indices[end]}]", entries[end][2], abs(step), entries[start]))
                start = end + 1
            else:
                table.append((f"{bus}[{indices[start]}]", None, None, entries[start]))
                start += 1

    def order(row):
        first = row[3][2]
        return EDGES.index(row[3][0]), first if row[1] is None else min(first, row[1])

    return sorted(table, key=order)


def supplies(pins):
    """Layer, count, width, extent, centres and pitch of each supply pin's straps."""
    found = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"supply pin {pin['name']} has shapes on {len(pin['shapes'])} layers")
        layer, rects = next(iter(pin["shapes"].items()))
        horizontal = all(rect[2] - rect[0] > rect[3] - rect[1] for rect in rects)
        vertical = all(rect[2] - rect[0] < rect[3] - rect[1] for rect in rects)
        if not (horizontal or vertical):
            raise LefError(f"supply pin {pin['name']} mixes horizontal and vertical straps")
        across = (1, 3) if horizontal else (0, 2)
        along = (0, 2) if horizontal else (1, 3)
        centres = sorted((rect[across[0]] + rect[across[1]]) / 2 for rect in rects)
        widths = {rect[across[1]] - rect[across[0]] for rect in rects}
        extents = {(rect[along[0]], rect[along[1]]) for rect in rects}
        steps = {second - first for first, second in zip(centres, centres[1:])}
        found.append({
            "name": pin["name"], "use": pin["use"].lower(), "layer": layer, "count": len(rects),
            "direction": "horizontal" if horizontal else "vertical",
            "width": widths.pop() if len(widths) == 1 else None,
            "extent": extents.pop() if len(extents) == 1 else None,
            "first": centres[0], "last": centres[-1],
            "pitch": steps.pop() if len(steps) == 1 else None,
        })
    if not found:
        raise LefError("the LEF has no power or ground pin")
    return found


# reStructuredText

def micron(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def list_table(header, widths, body):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def write_rst(macro, source, run):
    units = macro["units"]
    width, height = macro["size"]
    lines = [f".. Generated by scripts/pin_table.py from the LEF abstract {source} of run {run}. Do not edit.", ""]

    lines += [".. signal pins", ""]
    body = []
    for name, last, pitch, (edge, layer, position, pin_width, depth, direction) in rows(macro["pins"], macro["size"], units):
        body.append([
            f"``{name}``", direction, edge, layer, micron(position, units),
            micron(last, units) if last is not None else "",
            micron(pitch, units) if pitch is not None else "",
            f"{micron(pin_width, units)} x {micron(depth, units)}",
        ])
    lines += list_table(["port", "dir", "edge", "layer", "position (um)", "range end (um)", "pitch (um)",
                         "width x depth (um)"], [22, 8, 8, 8, 14, 14, 10, 16], body)

    lines += ["", ".. supply pins", ""]
    body = []
    for strap in supplies(macro["pins"]):
        extent = strap["extent"]
        body.append([
            f"``{strap['name']}``", strap["use"], strap["layer"], str(strap["count"]), strap["direction"],
            micron(strap["width"], units) if strap["width"] is not None else "varies",
            f"{micron(extent[0], units)} to {micron(extent[1], units)}" if extent else "varies",
            f"{micron(strap['first'], units)} to {micron(strap['last'], units)}",
            micron(strap["pitch"], units) if strap["pitch"] is not None else "varies",
        ])
    lines += list_table(["pin", "use", "layer", "straps", "direction", "width (um)", "extent (um)",
                         "centres (um)", "pitch (um)"], [8, 8, 8, 8, 12, 10, 18, 18, 10], body)

    lines += ["", ".. obstructions", ""]
    body = []
    for layer, rects in macro["obstructions"].items():
        whole = (0, 0, width, height) in rects
        area = "the whole outline" if whole else f"{len(rects)} rectangles"
        body.append([layer, area])
    if not body:
        raise LefError("the LEF has no obstruction")
    lines += list_table(["layer", "obstructed"], [20, 80], body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="LEF abstract of the block")
    parser.add_argument("--run", required=True, help="run that wrote the LEF, such as r20")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if not args.lef.is_file():
        sys.exit(f"pin_table: {args.lef} is missing")
    text = args.lef.read_text()
    try:
        macro = read_lef(text)
        table = write_rst(macro, args.lef.name, args.run)
    except LefError as error:
        sys.exit(f"pin_table: {args.lef}: {error}")
    args.out.write_text(table)
    print(f"pin_table: {len(macro['pins'])} pins of {macro['name']} written to {args.out}")


if __name__ == "__main__":
    main()
