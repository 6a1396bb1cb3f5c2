#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from settings import lef_size, liberty_areas, netlist_cells, read_settings  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, step, how=round):
    return round(how(value / step - 1e-9 if how is math.ceil else value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    number = lambda name: float(settings[name])  # noqa: E731
    areas = liberty_areas(args.liberty)
    cells = netlist_cells(args.netlist, args.top)
    master = settings["macro_master"]
    twins = settings["scan_twins"]
    twin_of = dict(zip(twins[0::2], twins[1::2]))

    unknown = sorted(name for name in cells if name not in areas and name != master)
    if unknown:
        sys.exit(f"outline: cells without a Liberty area: {' '.join(unknown)}")
    macro_count = cells.get(master, 0)
    if macro_count != 2 * int(settings["macro_pairs"]):
        sys.exit(f"outline: {macro_count} macros of {master}, the column holds {2 * int(settings['macro_pairs'])}")
    macro_width, macro_height = lef_size(args.macro_lef, master)

    cell_count = sum(count for name, count in cells.items() if name != master)
    cell_area = sum(areas[name] * count for name, count in cells.items() if name != master)
    flops = sum(count for name, count in cells.items() if name in twin_of)
    scan_growth = sum((areas[twin_of[name]] - areas[name]) * count for name, count in cells.items() if name in twin_of)
    macro_area = macro_count * macro_width * macro_height
    utilization = number("core_utilization")
    core_area = (cell_area + scan_growth + macro_area) / utilization

    aspect = number("die_aspect")
    margin_x = number("core_margin_x")
    margin_y = number("core_margin_y")
    # (aspect * H - 2 mx) (H - 2 my) = core area, solved for the die height H
    a = aspect
    b = -(2 * margin_x + 2 * aspect * margin_y)
    c = 4 * margin_x * margin_y - core_area
    die_height_exact = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height_exact - 2 * margin_y, ROW_HEIGHT)
    die_height = round(core_height + 2 * margin_y, 4)
    core_width = snap(aspect * die_height - 2 * margin_x, SITE_WIDTH)
    die_width = round(core_width + 2 * margin_x, 4)
    core_used = (cell_area + scan_growth + macro_area) / (core_width * core_height)

    # channel: wires at the worst cut over two layers at the allowed use, then whole rows per pair
    pairs = int(settings["macro_pairs"])
    gap = number("pair_gap")
    wires = int(settings["channel_wires"])
    track_height = wires * number("channel_track_pitch") / (int(settings["channel_layers"]) * number("channel_track_use"))
    channel_wanted = max(track_height, number("channel_min_height"))
    pair_pitch = snap(2 * macro_height + channel_wanted + gap, ROW_HEIGHT, math.ceil)
    channel_height = round(pair_pitch - 2 * macro_height - gap, 4)
    column_height = round(pairs * pair_pitch - gap, 4)
    column_width = macro_width

    core_llx, core_lly = margin_x, margin_y
    column_x = round(core_llx + snap((core_width - column_width) / 2, SITE_WIDTH), 4)
    # the lowest channel's first row starts a halo above the macro below it
    halo_pin = number("halo_pin")
    rows_below = round(((core_height - column_height) / 2 + macro_height + halo_pin) / ROW_HEIGHT)
    column_bottom = round(core_lly + rows_below * ROW_HEIGHT - macro_height - halo_pin, 4)
    column_top = round(column_bottom + column_height, 4)
    rows_north = math.floor((core_lly + core_height - column_top - number("halo_back")) / ROW_HEIGHT)
    rows_south = math.floor((column_bottom - number("halo_back") - core_lly) / ROW_HEIGHT)

    lines = [
        f"# synthesized cells: {cell_count} cells, {cell_area:.1f} um2 ({args.netlist})",
        f"# scan swap: {flops} flops to their scan twins, {scan_growth:+.1f} um2",
        f"# macros: {macro_count} x {macro_width} x {macro_height} um = {macro_area:.1f} um2",
        f"# core area at {utilization:.0%}: ({cell_area + scan_growth:.1f} + {macro_area:.1f}) / {utilization} = {core_area:.1f} um2",
        f"# die {aspect} times as wide as tall, core margins {margin_x} and {margin_y} um: die height {die_height_exact:.2f} um",
        f"# core rounded to {core_height / ROW_HEIGHT:.0f} rows of {ROW_HEIGHT} um and {core_width / SITE_WIDTH:.0f} sites of {SITE_WIDTH} um: "
        f"utilization {core_used:.4f}, aspect {die_width / die_height:.4f}",
        f"# channel: {wires} wires x {settings['channel_track_pitch']} um / ({settings['channel_layers']} layers x {settings['channel_track_use']}) "
        f"= {track_height:.2f} um, at least {number('channel_min_height')} um, raised to {channel_height} um "
        f"so that a pair pitch of {pair_pitch} um is whole rows",
        f"# column: {pairs} x {pair_pitch} - {gap} = {column_height} um of a core {core_height} um tall, "
        f"{rows_north} rows north and {rows_south} rows south",
        f"set cell_area {cell_area + scan_growth:.1f}",
        f"set macro_area {macro_area:.1f}",
        f"set die_width {die_width}",
        f"set die_height {die_height}",
        f"set core_llx {core_llx}",
        f"set core_lly {core_lly}",
        f"set core_urx {round(core_llx + core_width, 4)}",
        f"set core_ury {round(core_lly + core_height, 4)}",
        f"set macro_width {macro_width}",
        f"set macro_height {macro_height}",
        f"set channel_height {channel_height}",
        f"set pair_pitch {pair_pitch}",
        f"set column_x {column_x}",
        f"set column_bottom {column_bottom}",
        f"set column_top {column_top}",
        f"set rows_north {rows_north}",
        f"set rows_south {rows_south}",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
