#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import sys

from floorplan_check import Def
from settings import read_settings
from targets import beam_pins, channel_of, pair_bands


def cut_scan_input(args):
    """Ties the scan data input of one scan flop low, in a copy of a netlist."""
    text = pathlib.Path(args.netlist).read_text()
    flops = list(re.finditer(r"^ (sg13g2_sdf\w+) (\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        sys.exit(f"{args.netlist}: no scan flops")
    flop = flops[len(flops) // 2 if args.index is None else args.index]
    pins = flop.group(3)
    cut, count = re.subn(r"\.SCD\((\\\S+ |[^)]*)\)", ".SCD(1'b0)", pins)
    if count != 1:
        sys.exit(f"{flop.group(2).strip()}: {count} scan data pins")
    pathlib.Path(args.out).write_text(text[:flop.start(3)] + cut + text[flop.end(3):])
    print(f"scan data input of {flop.group(2).strip()} ({flop.group(1)}, scan flop {flops.index(flop)} of {len(flops)}) "
          f"tied low in {args.out}")


def drop_line(args):
    """Copies the RTL and deletes one line, which must occur exactly once in the named file."""
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.rtl, out)
    path = out / args.file
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == args.line]
    if len(hits) != 1:
        sys.exit(f"{args.file}: '{args.line}' occurs {len(hits)} times")
    del lines[hits[0]]
    path.write_text("".join(lines))
    print(f"line {hits[0] + 1} of {args.file} ('{args.line}') deleted in {out}")


def swap_pins(args):
    """Swaps the placements of two pins in a copy of a DEF."""
    text = pathlib.Path(args.def_file).read_text()
    places = []
    for name in args.pins:
        match = re.search(rf"^    - {re.escape(name)} .*?\+ (FIXED|PLACED) (\( -?\d+ -?\d+ \) \S+) ;", text, re.M | re.S)
        if not match:
            sys.exit(f"{args.def_file}: no placed pin {name}")
        places.append(match)
    first, second = places
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
            + text[second.end(2):])
    pathlib.Path(args.out).write_text(text)
    print(f"pins {' and '.join(args.pins)} swapped in {args.out}")


def cross_band(args):
    """Moves the southmost west pin of the last beam of channel 0 just south of that channel's band, still north of the
    next beam's pins, in a copy of a DEF."""
    layout = Def(args.def_file)
    bands = pair_bands(read_settings(*args.settings, args.outline))
    beams = beam_pins({name: pin for name, pin in layout.pins.items() if pin})
    last = max(beam for beam in beams if channel_of(beam, len(beams), len(bands)) == 0)
    name, pin = min(beams[last].items(), key=lambda item: item[1]["box"][1])
    following = max(other["box"][3] for other in beams[last + 1].values())
    half = (pin["box"][3] - pin["box"][1]) / 2
    centre = (bands[0][0] + following) / 2
    if not following < centre - half < centre + half < bands[0][0]:
        sys.exit(f"{name}: no room between the band edge at {bands[0][0]:.2f} um and beam {last + 1} at "
                 f"{following:.2f} um")
    text = pathlib.Path(args.def_file).read_text()
    match = re.search(rf"^    - {re.escape(name)} .*?\+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \) \S+ ;", text, re.M | re.S)
    if not match:
        sys.exit(f"{args.def_file}: no placed pin {name}")
    shift = round((centre - (pin["box"][1] + pin["box"][3]) / 2) * layout.units)
    text = text[:match.start(1)] + str(int(match.group(1)) + shift) + text[match.end(1):]
    pathlib.Path(args.out).write_text(text)
    print(f"{name} of beam {last} moved from y = {pin['box'][1]:.2f} um to {centre - half:.2f} um, south of the band "
          f"of channel 0 ({bands[0][0]:.2f} um) and north of beam {last + 1} ({following:.2f} um), in {args.out}")


def ungate_clocks(args):
    """Replaces every clock gate whose name matches by a buffer from its clock to its gated clock."""
    text = pathlib.Path(args.netlist).read_text()
    cells = "|".join(re.escape(cell) for cell in args.cells)
    count = 0

    def replace(match):
        nonlocal count
        if not re.search(args.match, match.group(2)):
            return match.group()
        nets = {}
        for pin in ("CLK", "GCLK"):
            found = re.findall(rf"\.{pin}\((\\\S+ |[^)]*)\)", match.group(3))
            if len(found) != 1:
                sys.exit(f"{match.group(2).strip()}: {len(found)} {pin} pins")
            nets[pin] = found[0]
        count += 1
        return f" {args.buffer} {match.group(2)}(.A({nets['CLK']}),\n    .X({nets['GCLK']}));"

    text = re.sub(rf"^ ({cells}) (\\\S+ |\S+)\s*\((.*?)\);", replace, text, flags=re.M | re.S)
    if count == 0:
        sys.exit(f"{args.netlist}: no clock gate matches '{args.match}'")
    pathlib.Path(args.out).write_text(text)
    print(f"{count} clock gates replaced by {args.buffer} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Writes deliberately broken copies of design inputs.")
    commands = parser.add_subparsers(dest="command", required=True)

    scan = commands.add_parser("cut-scan-input")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--out", required=True)
    scan.add_argument("--index", type=int, help="scan flop in netlist order; the middle one by default")
    scan.set_defaults(run=cut_scan_input)

    reset = commands.add_parser("drop-line")
    reset.add_argument("--rtl", required=True)
    reset.add_argument("--out", required=True)
    reset.add_argument("--file", required=True)
    reset.add_argument("--line", required=True)
    reset.set_defaults(run=drop_line)

    pins = commands.add_parser("swap-pins")
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--out", required=True)
    pins.add_argument("--pins", nargs=2, required=True)
    pins.set_defaults(run=swap_pins)

    band = commands.add_parser("cross-band")
    band.add_argument("--def", dest="def_file", required=True)
    band.add_argument("--out", required=True)
    band.add_argument("--settings", nargs="+", required=True)
    band.add_argument("--outline", required=True)
    band.set_defaults(run=cross_band)

    gates = commands.add_parser("ungate-clocks")
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--out", required=True)
    gates.add_argument("--cells", nargs="+", default=["sg13g2_slgcp_1", "sg13g2_lgcp_1"])
    gates.add_argument("--buffer", default="sg13g2_buf_1")
    gates.add_argument("--match", default="", help="pattern of the gate names to replace; every gate by default")
    gates.set_defaults(run=ungate_clocks)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
