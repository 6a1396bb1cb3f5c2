#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s*\n(?:\s*srcs:.*\n)?"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow and cell density for each placement region.")
    parser.add_argument("--congestion", type=pathlib.Path, required=True)
    parser.add_argument("--channels", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.congestion.read_text()
    edges = [(match.group(1)[0], *map(float, match.groups()[1:])) for match in VIOLATION.finditer(text)]
    if not edges and text.strip() != "no overflow":
        sys.exit(f"channel_report: {args.congestion} holds neither overflow nor 'no overflow'")
    listed = text.count("violation type:")
    if len(edges) != listed:
        sys.exit(f"channel_report: {args.congestion}: read {len(edges)} of {listed} violations")
    regions = []
    for line in args.channels.read_text().splitlines():
        name, cells, cell_area, row_area, *corners = line.split()
        boxes = [tuple(map(float, corners[i:i + 4])) for i in range(0, len(corners), 4)]
        regions.append((name, int(cells), float(cell_area), float(row_area), boxes))
    if not regions:
        sys.exit(f"channel_report: no regions in {args.channels}")

    print()
    print(f"{'region':14} {'overflow':>9} {'H':>4} {'V':>4} {'gcells':>7} {'cells':>6} {'cell um2':>9} {'row um2':>9}"
          f" {'density':>8}")
    inside_total = 0
    for name, cells, cell_area, row_area, boxes in regions:
        overflow = {"H": 0, "V": 0}
        gcells = 0
        for direction, _, _, congestion, x1, y1, x2, y2 in edges:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if any(llx <= x < urx and lly <= y < ury for llx, lly, urx, ury in boxes):
                overflow[direction] += int(congestion)
                gcells += 1
        inside_total += overflow["H"] + overflow["V"]
        density = cell_area / row_area if row_area else float("nan")
        print(f"{name:14} {overflow['H'] + overflow['V']:9d} {overflow['H']:4d} {overflow['V']:4d} {gcells:7d}"
              f" {cells:6d} {cell_area:9.1f} {row_area:9.1f} {density:8.1%}")
    total = sum(int(edge[3]) for edge in edges)
    print(f"{'elsewhere':14} {total - inside_total:9d}")
    print(f"{'total':14} {total:9d}")


if __name__ == "__main__":
    main()
