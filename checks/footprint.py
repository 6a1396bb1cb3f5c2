#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SUPPLY = ("POWER", "GROUND")
LISTED = 10


class LefError(ValueError):
    pass


class Tokens:
    def __init__(self, path):
        self.items = []
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            for token in TOKEN.findall(line.split("#", 1)[0]):
                self.items.append((token, number))
        self.position = 0

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def next(self):
        if self.position >= len(self.items):
            self.fail("the file ends inside a statement")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def done(self):
        return self.position >= len(self.items)


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"{word} is not a number")


def shape(tokens, layer, words):
    """One RECT or POLYGON of a port or an obstruction as (layer, kind, corners), in a form that ignores the order of
    the corners of a rectangle."""
    kind = words[0]
    if layer is None:
        tokens.fail(f"{kind} before any LAYER")
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    values = [number(tokens, value) for value in values]
    if kind == "RECT":
        if len(values) != 4:
            tokens.fail(f"RECT with {len(values)} numbers")
        x1, y1, x2, y2 = values
        return (layer, kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(values) < 6 or len(values) % 2:
        tokens.fail(f"POLYGON with {len(values)} numbers")
    return (layer, kind, tuple(sorted(zip(values[0::2], values[1::2]))))


def read_port(tokens):
    layer = None
    shapes = []
    port_class = None
    while (word := tokens.next()) != "END":
        words = [word] + tokens.statement()
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            shapes.append(shape(tokens, layer, words))
        elif word == "CLASS":
            port_class = " ".join(words[1:])
        else:
            tokens.fail(f"unexpected {word} in a PORT")
    if not shapes:
        tokens.fail("a PORT without shapes")
    return (port_class, tuple(sorted(shapes)))


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} closes PIN {name}")
            break
        if word == "PORT":
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(words)
        elif not word.startswith("ANTENNA"):
            tokens.fail(f"unexpected {word} in PIN {name}")
    if not pin["ports"]:
        tokens.fail(f"PIN {name} has no PORT")
    pin["ports"].sort()
    return pin


def read_obstructions(tokens):
    layers = []
    while (word := tokens.next()) != "END":
        words = [word] + tokens.statement()
        if word == "LAYER":
            layers.append(words[1])
        elif word not in ("RECT", "POLYGON", "VIA"):
            tokens.fail(f"unexpected {word} in OBS")
    return layers


def read_macro(tokens, name):
    macro = {"name": name, "CLASS": None, "FOREIGN": (0, 0), "ORIGIN": (0, 0), "SIZE": None, "SYMMETRY": (),
             "pins": {}, "order": [], "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} closes MACRO {name}")
            break
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            macro["order"].append(pin)
            continue
        if word == "OBS":
            macro["obstructions"] += read_obstructions(tokens)
            continue
        words = tokens.statement()
        if word == "CLASS":
            macro["CLASS"] = " ".join(words)
        elif word == "FOREIGN":
            offset = words[1:3] if len(words) >= 3 else ["0", "0"]
            macro["FOREIGN"] = tuple(number(tokens, value) for value in offset)
        elif word == "ORIGIN" and len(words) == 2:
            macro["ORIGIN"] = tuple(number(tokens, value) for value in words)
        elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["SIZE"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "SYMMETRY":
            macro["SYMMETRY"] = tuple(sorted(words))
        else:
            tokens.fail(f"unexpected {word} in MACRO {name}")
    if macro["SIZE"] is None:
        tokens.fail(f"MACRO {name} has no SIZE")
    if not macro["pins"]:
        tokens.fail(f"MACRO {name} has no pins")
    return macro


def read_lef(path):
    """The one macro of an abstract LEF."""
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            if tokens.next() != "UNITS":
                tokens.fail("UNITS not closed by END UNITS")
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a MACRO that is not END LIBRARY")
            if not tokens.done():
                tokens.fail("text after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.fail(f"unexpected {word} outside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    return macros[0]


def text(values):
    return " ".join(str(value) for value in values) if values else "none"


def listed(items, most=LISTED, separator=" "):
    items = list(items)
    more = f"{separator}and {len(items) - most} more" if len(items) > most else ""
    return separator.join(items[:most]) + more


def shape_text(item):
    layer, kind, corners = item
    if kind == "RECT":
        return f"{layer} {text(corners)}"
    return f"{layer} polygon {text(value for point in corners for value in point)}"


def shape_difference(pins, labels):
    counts = [Counter(shape for _, shapes in pin["ports"] for shape in shapes) for pin in pins]
    if counts[0] == counts[1]:
        return ["the same shapes grouped into other ports"]
    parts = []
    for index, label in enumerate(labels):
        only = sorted(counts[index] - counts[1 - index])
        parts.append(f"{listed(map(shape_text, only), 3, '; ') or 'none'} only in {label}")
    return parts


def edge_pins(macro):
    """Signal pins on each edge of the outline, west and east from north to south, north and south from west to
    east, and the pins on no edge."""
    x0, y0 = (-value for value in macro["ORIGIN"])
    x1, y1 = x0 + macro["SIZE"][0], y0 + macro["SIZE"][1]
    edges = {"west": [], "east": [], "north": [], "south": []}
    inside = []
    for name, pin in macro["pins"].items():
        if pin["USE"] in SUPPLY:
            continue
        boxes = [corners for _, shapes in pin["ports"] for _, kind, corners in shapes if kind == "RECT"]
        boxes += [(min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners),
                   max(y for _, y in corners)) for _, shapes in pin["ports"] for _, kind, corners in shapes
                  if kind == "POLYGON"]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        middle = ((left + right) / 2, (bottom + top) / 2)
        if left <= x0:
            edges["west"].append((-middle[1], name))
        elif right >= x1:
            edges["east"].append((-middle[1], name))
        elif top >= y1:
            edges["north"].append((middle[0], name))
        elif bottom <= y0:
            edges["south"].append((middle[0], name))
        else:
            inside.append(name)
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}, sorted(inside)


def compare(first, second, labels):
    failures = []

    def check(condition, line):
        print(("ok    " if condition else "FAIL  ") + line)
        if not condition:
            failures.append(line)

    def both(key, show=text):
        if first[key] == second[key]:
            return show(first[key])
        return f"{show(first[key])} in {labels[0]}, {show(second[key])} in {labels[1]}"

    # outline
    check(first["CLASS"] == second["CLASS"], f"class {both('CLASS', str)}")
    check(first["ORIGIN"] == second["ORIGIN"], f"origin {both('ORIGIN')}")
    check(first["FOREIGN"] == second["FOREIGN"], f"foreign offset {both('FOREIGN')}")
    check(first["SIZE"] == second["SIZE"],
          f"size {both('SIZE', lambda size: f'{size[0]} by {size[1]} um, {size[0] * size[1]} um2')}")
    check(first["SYMMETRY"] == second["SYMMETRY"], f"symmetry {both('SYMMETRY')}")

    # pin set
    names = [name for name in first["order"] if name in second["pins"]]
    only = [sorted(set(macro["pins"]) - set(other["pins"])) for macro, other in ((first, second), (second, first))]
    missing = "; ".join(f"{len(pins)} only in {label}: {listed(pins)}" for pins, label in zip(only, labels) if pins)
    check(not missing, f"pin set: {len(names)} pins in both{'; ' + missing if missing else ''}")

    # direction, use and shapes of each pin
    for item, keys in (("direction and use", ("DIRECTION", "USE", "SHAPE")), ("shapes", ("ports",))):
        differing = [name for name in names if any(first["pins"][name][key] != second["pins"][name][key]
                                                   for key in keys)]
        for name in differing[:LISTED]:
            pins = (first["pins"][name], second["pins"][name])
            if item == "shapes":
                parts = shape_difference(pins, labels)
            else:
                parts = [f"{' '.join(str(pin[key]) for key in keys if pin[key])} in {label}"
                         for pin, label in zip(pins, labels)]
            check(False, f"{item} of {name}: {', '.join(parts)}")
        layers = sorted({layer for name in names for _, shapes in first["pins"][name]["ports"]
                         for layer, _, _ in shapes})
        more = f", {len(differing) - LISTED} differing pins not listed" if len(differing) > LISTED else ""
        check(not differing, f"{item} alike on {len(names) - len(differing)} of {len(names)} pins{more}"
              f"{' (' + ' '.join(layers) + ')' if item == 'shapes' else ''}")

    # pin order along each edge, from the shapes
    orders = [edge_pins(macro) for macro in (first, second)]
    for edge, direction in (("west", "north to south"), ("east", "north to south"), ("north", "west to east"),
                            ("south", "west to east")):
        pins = [order[0][edge] for order in orders]
        if pins[0] == pins[1]:
            check(True, f"{edge} edge: {len(pins[0])} pins in the same order from {direction}")
        elif set(pins[0]) != set(pins[1]):
            counts = ", ".join(f"{len(set(pins[index]) - set(pins[1 - index]))} only in {label}"
                               for index, label in enumerate(labels))
            common = [[name for name in order if name in pins[1 - index]] for index, order in enumerate(pins)]
            kept = f"; the {len(common[0])} pins in both {'keep' if common[0] == common[1] else 'change'} their order"
            check(False, f"{edge} edge: {len(pins[0])} pins in {labels[0]}, {len(pins[1])} in {labels[1]}, "
                         f"{counts}{kept if common[0] else ''}")
        else:
            index = next(index for index, (one, other) in enumerate(zip(*pins)) if one != other)
            check(False, f"{edge} edge: order from {direction} differs at place {index + 1}, {pins[0][index]} in "
                         f"{labels[0]}, {pins[1][index]} in {labels[1]}")
    inside = [order[1] for order in orders]
    print(f"note  signal pins on no edge: {both_lists(inside, labels)}")
    print(f"note  obstructions on {both_lists([macro['obstructions'] for macro in (first, second)], labels)}, "
          f"not compared")
    return failures


def both_lists(lists, labels):
    words = [listed(dict.fromkeys(items)) or "none" for items in lists]
    if words[0] == words[1]:
        return words[0]
    return f"{words[0]} in {labels[0]}, {words[1]} in {labels[1]}"


def main():
    parser = argparse.ArgumentParser(description="Compares the footprint of two one-macro abstract LEFs: class, "
                                                 "origin, size, symmetry, and every pin with its direction, use and "
                                                 "shapes. The macro name, the antenna figures and the obstructions "
                                                 "are not compared.")
    parser.add_argument("--lef", action="append", required=True, help="an abstract LEF, given twice")
    args = parser.parse_args()
    if len(args.lef) != 2:
        parser.error("--lef must be given twice")

    names = [pathlib.Path(path).name for path in args.lef]
    labels = names if names[0] != names[1] else args.lef
    macros = []
    for path in args.lef:
        try:
            macros.append(read_lef(path))
        except OSError as error:
            print(f"FAIL  cannot read {path}: {error.strerror}")
        except (UnicodeDecodeError, LefError) as error:
            print(f"FAIL  cannot parse {path}: {error}")
    if len(macros) < 2:
        print("footprint check FAIL")
        sys.exit(1)
    for path, macro in zip(args.lef, macros):
        print(f"note  macro {macro['name']} in {path}, {len(macro['pins'])} pins")

    failures = compare(*macros, labels)
    print(f"footprint check {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
