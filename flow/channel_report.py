#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

VIOLATION = re.compile(
    r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow and cell density for each channel.")
    parser.add_argument("--congestion", type=pathlib.Path, required=True)
    parser.add_argument("--channels", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.congestion.read_text()
    edges = [tuple(map(float, match.groups())) for match in VIOLATION.finditer(text)]
    if not edges and text.strip() != "no overflow":
        sys.exit(f"channel_report: {args.congestion} holds neither overflow nor 'no overflow'")
    channels = []
    for line in args.channels.read_text().splitlines():
        name, *numbers = line.split()
        channels.append((name, *map(float, numbers)))
    if not channels:
        sys.exit(f"channel_report: no channels in {args.channels}")

    print()
    print(f"{'region':12} {'overflow':>9} {'gcells':>7} {'cells':>6} {'cell um2':>9} {'row um2':>9} {'density':>8}")
    inside_total = 0
    for name, llx, lly, urx, ury, cells, cell_area, row_area in channels:
        overflow = 0
        gcells = 0
        for _, _, congestion, x1, y1, x2, y2 in edges:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if llx <= x < urx and lly <= y < ury:
                overflow += int(congestion)
                gcells += 1
        inside_total += overflow
        density = cell_area / row_area if row_area else float("nan")
        print(f"{name:12} {overflow:9d} {gcells:7d} {int(cells):6d} {cell_area:9.1f} {row_area:9.1f} {density:8.1%}")
    total = sum(int(edge[2]) for edge in edges)
    print(f"{'elsewhere':12} {total - inside_total:9d}")
    print(f"{'total':12} {total:9d}")


if __name__ == "__main__":
    main()
