#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from settings import liberty_areas, netlist_cells, read_settings  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
TIE = re.compile(r"sg13g2_tie(hi|lo)\w*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    twins = settings["scan_twins"]
    twin_of = dict(zip(twins[0::2], twins[1::2]))
    macros = set(settings["macro_masters"])
    areas = liberty_areas(args.liberty)
    cells = netlist_cells(args.netlist, args.top)
    unknown = sorted(name for name in cells if name not in areas and name not in macros)
    if unknown:
        sys.exit(f"cell_report: cells without a Liberty area: {' '.join(unknown)}")

    def total(select):
        count = sum(number for name, number in cells.items() if name not in macros and select(name))
        area = sum(areas[name] * number for name, number in cells.items() if name not in macros and select(name))
        return count, area

    every = total(lambda name: True)
    buffers = total(lambda name: BUFFER.fullmatch(name))
    ties = total(lambda name: TIE.fullmatch(name))
    logic = total(lambda name: not BUFFER.fullmatch(name) and not TIE.fullmatch(name))
    flops = total(lambda name: name in twin_of or name in twin_of.values())
    growth = sum((areas[twin_of[name]] - areas[name]) * number for name, number in cells.items() if name in twin_of)
    macro_count = sum(number for name, number in cells.items() if name in macros)

    rows = [
        ("standard cells", *every),
        ("logic cells (no buffers, no ties)", *logic),
        ("buffers and delay cells", *buffers),
        ("tie cells", *ties),
        ("flops", *flops),
    ]
    print(f"{'':36} {'cells':>8} {'area um2':>12}")
    for label, count, area in rows:
        print(f"{label:36} {count:8d} {area:12.1f}")
    print(f"{'macros':36} {macro_count:8d}")
    print(f"{'standard cells after the scan swap':36} {every[0]:8d} {every[1] + growth:12.1f}")


if __name__ == "__main__":
    main()
