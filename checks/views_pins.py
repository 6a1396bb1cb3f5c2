#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# a pin whose edge lies within this distance of the outline touches it (um)
EDGE_TOLERANCE = 0.001


def read_lef(path, block):
    """Size and signal pins of one macro of an abstract LEF: {name: (direction, layer, [x0, y0, x1, y1])}."""
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(block)}\n(.*?)^END {re.escape(block)}\b", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {block}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: {block} has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise ValueError(f"{path}: {block} has an ORIGIN other than 0 0, which this check does not handle")
    pins = {}
    supplies = set()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block_text = match.groups()
        use = re.search(r"USE (\w+) ;", block_text)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+) ;", block_text)
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", block_text)
        if len(shapes) != 1:
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes, one expected")
        layer, *box = shapes[0]
        pins[name] = (direction.group(1).lower() if direction else None, layer, [float(value) for value in box])
    return (float(size.group(1)), float(size.group(2))), pins, supplies


def read_def_pins(path):
    """Die outline and signal pins of a DEF: {name: (layer, [x0, y0, x1, y1])} in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no units, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    pins = {}
    for block in re.split(r"\n\s+- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if len(layers) != 1 or not place:
            raise ValueError(f"{path}: pin {name} is unplaced or has {len(layers)} shapes, one expected")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not handle")
        layer, *shape = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (layer, [(x + int(shape[0])) / scale, (y + int(shape[1])) / scale,
                              (x + int(shape[2])) / scale, (y + int(shape[3])) / scale])
    return outline, pins


def port_edges(path):
    """Edge of every port by the port table of the interface document: names in the first column, edge in the fifth."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no Ports section")
    edges = {}
    for row in re.split(r"^   \* - ", section.group(1), flags=re.M)[2:]:
        cells = [cell.strip() for cell in re.split(r"^     - ?", row, flags=re.M)]
        if len(cells) < 5 or cells[4] not in ("north", "south", "east", "west"):
            raise ValueError(f"{path}: unreadable row in the port table: {row.splitlines()[0]}")
        for name in re.findall(r"``(\w+)``", cells[0]):
            edges[name] = cells[4]
    if not edges:
        raise ValueError(f"{path}: empty port table")
    return edges


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def touching(box, width, height):
    """The edges of the outline that a pin shape touches, and whether it lies inside the outline."""
    edges = []
    if abs(box[0]) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(box[2] - width) <= EDGE_TOLERANCE:
        edges.append("east")
    if abs(box[1]) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(box[3] - height) <= EDGE_TOLERANCE:
        edges.append("north")
    inside = (box[0] >= -EDGE_TOLERANCE and box[1] >= -EDGE_TOLERANCE and box[2] <= width + EDGE_TOLERANCE
              and box[3] <= height + EDGE_TOLERANCE)
    return edges, inside


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF's outline and pins to the final layout, the "
                                                 "interface's pin edges and the committed pin orders.")
    parser.add_argument("--lef", required=True, help="the abstract LEF of the hand-off views")
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--ports", required=True, help="port bits of the final netlist, as written by views_top.py")
    parser.add_argument("--interface", required=True, help="the interface document with the port table")
    parser.add_argument("--pins", type=pathlib.Path, required=True, help="folder of west.txt and east.txt")
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    try:
        (width, height), lef_pins, supplies = read_lef(args.lef, args.block)
        outline, def_pins = read_def_pins(args.layout)
        edges = port_edges(args.interface)
        ports = [line.split()[:2] for line in pathlib.Path(args.ports).read_text().splitlines() if line.strip()]
        orders = {edge: [line.strip() for line in (args.pins / f"{edge}.txt").read_text().splitlines() if line.strip()]
                  for edge in ("west", "east")}
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    # outline
    die_width, die_height = outline[2] - outline[0], outline[3] - outline[1]
    check(abs(width - die_width) <= EDGE_TOLERANCE and abs(height - die_height) <= EDGE_TOLERANCE,
          f"LEF size {width} x {height} um, final DEF die {die_width} x {die_height} um")
    check(outline[:2] == [0.0, 0.0], f"final DEF die starts at the origin: {outline[0]} {outline[1]}")
    check({"VDD", "VSS"} <= supplies, f"supply pins in the LEF: {' '.join(sorted(supplies)) or 'none'}")

    # every port bit of the netlist as a pin of both, and no other signal pin
    names = [name for name, _ in ports]
    missing = [name for name in names if name not in lef_pins]
    check(bool(names) and not missing, f"{len(names)} port bits of the final netlist have a LEF pin"
          f"{': not ' + ' '.join(missing[:8]) if missing else ''}")
    extra = sorted(set(lef_pins) - set(names))
    check(not extra, f"no LEF signal pin outside the netlist{': ' + ' '.join(extra[:8]) if extra else ''}")
    wrong_direction = [name for name, direction in ports if name in lef_pins and lef_pins[name][0] != direction]
    check(not wrong_direction, f"LEF pin directions match the netlist"
          f"{': not ' + ' '.join(wrong_direction[:8]) if wrong_direction else ''}")
    moved = [name for name in names if name in lef_pins and
             (name not in def_pins or def_pins[name][0] != lef_pins[name][1] or
              any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(def_pins[name][1], lef_pins[name][2])))]
    check(not moved, f"LEF pin shapes equal the final DEF's{': not ' + ' '.join(moved[:8]) if moved else ''}")

    # edges named by the interface
    wrong_edge = []
    for name in names:
        if name not in lef_pins:
            continue
        specified = edges.get(base_name(name))
        found, inside = touching(lef_pins[name][2], width, height)
        if specified is None:
            wrong_edge.append(f"{name} has no edge in the interface")
        elif specified not in found or not inside:
            wrong_edge.append(f"{name} on {'/'.join(found) or 'no edge'}, specified {specified}")
    check(not wrong_edge, "every LEF pin on the edge that the interface names"
          f"{': ' + '; '.join(wrong_edge[:6]) if wrong_edge else ''}")
    for edge in ("north", "east", "south", "west"):
        count = sum(1 for name in names if edges.get(base_name(name)) == edge)
        print(f"      {edge}: {count} pins")

    # west and east pins in the committed order from north to south
    for edge, order in orders.items():
        on_edge = [name for name in names if edges.get(base_name(name)) == edge and name in lef_pins]
        placed = sorted(on_edge, key=lambda name: -lef_pins[name][2][1])
        heights = [lef_pins[name][2][1] for name in placed]
        distinct = len(set(heights)) == len(heights)
        difference = next((f"{found} for {wanted}" for found, wanted in zip(placed, order) if found != wanted),
                          "the end")
        check(placed == order and distinct, f"{len(placed)} {edge} pins of the LEF in the order of {edge}.txt "
              f"({len(order)} names) from north to south"
              f"{'' if placed == order else ': first difference at ' + difference}")

    print(f"views pins: {'FAIL' if failures else 'pass'}, {len(failures)} of the checks above failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
