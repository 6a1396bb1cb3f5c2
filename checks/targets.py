#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

from floorplan_check import Def, lef_sizes
from settings import read_settings


def port_edges(path):
    """Edge of every port by the port table of the interface document: names in the first column, edge in the fifth."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no Ports section")
    edges = {}
    for row in re.split(r"^   \* - ", section.group(1), flags=re.M)[2:]:
        cells = [cell.strip() for cell in re.split(r"^     - ?", row, flags=re.M)]
        if len(cells) < 5:
            raise ValueError(f"{path}: short row in the port table: {row.splitlines()[0]}")
        for name in re.findall(r"``(\w+)``", cells[0]):
            edges[name] = cells[4]
    if not edges:
        raise ValueError(f"{path}: empty port table")
    return edges


def base_and_index(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# group of a west or east pin: its beam, or its port, from the widths in the interface
def west_group(name):
    base, index = base_and_index(name)
    return index // 32 if base == "beam_data" else index


def east_group(name):
    base, index = base_and_index(name)
    widths = {"demod_data": 32, "demod_beam": 5, "demod_symbol": 4}
    return index // widths.get(base, 1)


def pair_bands(settings):
    """Band of rows that faces each pair of banks, pair 0 at the north, split halfway across the gaps between pairs,
    as the floorplan computes it from the outline and the settings."""
    top, bottom = float(settings["column_top"]), float(settings["column_bottom"])
    pitch, gap, pairs = float(settings["pair_pitch"]), float(settings["pair_gap"]), int(settings["macro_pairs"])
    bands = []
    for pair in range(pairs):
        band_top = top if pair == 0 else top - pair * pitch + gap / 2
        band_bottom = bottom if pair == pairs - 1 else top - (pair + 1) * pitch + gap / 2
        bands.append((band_bottom, band_top))
    return bands


def beam_pins(pins):
    """West pins by beam: beam_valid[b] and beam_data[32b] to beam_data[32b+31]."""
    beams = {}
    for name, pin in pins.items():
        base, _ = base_and_index(name)
        if base in ("beam_valid", "beam_data"):
            beams.setdefault(west_group(name), {})[name] = pin
    return beams


def channel_of(beam, beams, pairs):
    """Channel c takes beams c * beams / pairs to (c + 1) * beams / pairs - 1."""
    return beam * pairs // beams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="the placed layout")
    parser.add_argument("--floorplan", required=True, help="the layout at the floorplan, after the scan swap")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", required=True, help="the interface document with the port table")
    parser.add_argument("--aspect", type=float, required=True, help="die west-east span over its height")
    parser.add_argument("--aspect-tolerance", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True, help="cells and macros over core at the floorplan")
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--frozen-cell-area", type=float, required=True,
                        help="cell area after the scan swap that the outline was derived from at RTL freeze")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's settings, later files winning")
    parser.add_argument("--outline", required=True, help="the level's frozen outline")
    parser.add_argument("--beams", type=int, required=True, help="beam count of the level's design")
    args = parser.parse_args()

    placed = Def(args.placed)
    floorplan = Def(args.floorplan)
    sizes = lef_sizes(args.lef)
    edges = port_edges(args.interface)
    settings = read_settings(*args.settings, args.outline)
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # outline
    die_text = re.search(r"^DIEAREA (.*);", pathlib.Path(args.placed).read_text(), re.M).group(1)
    check(len(re.findall(r"\(", die_text)) == 2, f"die outline is a rectangle: DIEAREA {die_text.strip()}")
    llx, lly, urx, ury = placed.die
    aspect = (urx - llx) / (ury - lly)
    check(abs(aspect - args.aspect) <= args.aspect_tolerance,
          f"aspect {urx - llx:.2f} / {ury - lly:.2f} um = {aspect:.4f}, target {args.aspect} +- {args.aspect_tolerance}")
    check(floorplan.die == placed.die, "die of the placed layout is the floorplan's")
    outline = [0.0, 0.0, float(settings["die_width"]), float(settings["die_height"])]
    check(all(abs(a - b) < 1e-3 for a, b in zip(placed.die, outline)),
          f"die {urx - llx:.2f} x {ury - lly:.2f} um, frozen outline {outline[2]:.2f} x {outline[3]:.2f} um")

    # starting utilization: the core is the span of the rows, which stop short of the macros but not of the core edges
    rows = floorplan.rows
    check(bool(rows), f"{len(rows)} rows in the floorplan")
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({part["master"] for part in floorplan.components.values() if part["master"] not in sizes})
    check(not unknown, f"every component has a LEF size{': not ' + ' '.join(unknown[:5]) if unknown else ''}")
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in floorplan.components.values()
                     if part["master"] in sizes and not part["master"].startswith("sg13g2_"))
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in floorplan.components.values()
                    if part["master"].startswith("sg13g2_"))
    # The outline is sized at RTL freeze, so the target holds for the frozen netlist's area. A later netlist may
    # fill less of the same core, never more.
    frozen = (args.frozen_cell_area + macro_area) / core_area
    check(abs(frozen - args.utilization) <= args.utilization_tolerance,
          f"utilization of the outline at RTL freeze ({args.frozen_cell_area:.0f} + {macro_area:.0f}) / "
          f"{core_area:.0f} um2 = {frozen:.4f}, target {args.utilization} +- {args.utilization_tolerance}")
    utilization = (cell_area + macro_area) / core_area
    check(utilization <= frozen + args.utilization_tolerance,
          f"utilization at this floorplan ({cell_area:.0f} + {macro_area:.0f}) / {core_area:.0f} um2 = "
          f"{utilization:.4f}, at most the frozen {frozen:.4f} + {args.utilization_tolerance}")

    # each port on the edge that the interface gives it
    pins = placed.pins
    wrong = []
    for name, pin in sorted(pins.items()):
        base, _ = base_and_index(name)
        if base not in edges:
            wrong.append(f"{name} has no edge in the interface")
            continue
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        box = pin["box"]
        touches = {"west": box[0] <= llx, "east": box[2] >= urx, "south": box[1] <= lly, "north": box[3] >= ury}
        if not touches.get(edges[base], False):
            found = [edge for edge, on in touches.items() if on]
            wrong.append(f"{name} on {found[0] if found else 'no edge'}, specified {edges[base]}")
    check(not wrong, f"{len(pins)} pins on their specified edges{': ' + '; '.join(wrong[:6]) if wrong else ''}")
    bases = {base_and_index(name)[0] for name in pins}
    absent = sorted(set(edges) - bases)
    check(not absent, f"every port of the interface has pins{': not ' + ' '.join(absent) if absent else ''}")
    for edge in ("west", "east", "north", "south"):
        count = sum(1 for name in pins if edges.get(base_and_index(name)[0]) == edge)
        print(f"      {edge}: {count} pins")

    # beams down the west edge and ports down the east edge, in index order from north to south
    for edge, grouping, label in (("west", west_group, "beam"), ("east", east_group, "port")):
        placed_pins = [(pin["box"][1], grouping(name)) for name, pin in pins.items()
                       if pin and edges.get(base_and_index(name)[0]) == edge]
        order = [group for _, group in sorted(placed_pins, reverse=True)]
        check(bool(order) and order == sorted(order),
              f"{edge} pins grouped by {label}, {label} 0 northmost, {len(set(order))} {label}s")

    # each beam's west pins within the band of its own channel
    beams = beam_pins({name: pin for name, pin in pins.items() if pin})
    complete = sorted(beams) == list(range(args.beams)) and all(len(beams[beam]) == 33 for beam in beams)
    check(complete, f"{len(beams)} beams of 33 west pins, the design has {args.beams}")
    bands = pair_bands(settings)
    outside = []
    for channel, (band_bottom, band_top) in enumerate(bands):
        members = [beam for beam in sorted(beams) if channel_of(beam, args.beams, len(bands)) == channel]
        boxes = [pin["box"] for beam in members for pin in beams[beam].values()]
        for beam in members:
            for name, pin in sorted(beams[beam].items(), key=lambda item: -item[1]["box"][1]):
                if pin["box"][1] < band_bottom - 1e-3 or pin["box"][3] > band_top + 1e-3:
                    outside.append(f"{name} of beam {beam} at y = {pin['box'][1]:.2f} um, band of channel {channel} "
                                   f"{band_bottom:.2f} to {band_top:.2f} um")
        span = f"y = {min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f} um" if boxes else "none"
        print(f"      channel {channel}: beams {members[0] if members else '-'} to {members[-1] if members else '-'}, "
              f"pins at {span}, band {band_bottom:.2f} to {band_top:.2f} um")
    more = f" and {len(outside) - 4} more" if len(outside) > 4 else ""
    check(complete and not outside, f"west pins inside their channel's band, {len(bands)} channels"
          f"{': ' + '; '.join(outside[:4]) + more if outside else ''}")

    print(f"targets: {'FAIL' if failures else 'pass'}, {len(failures)} of the checks above failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
