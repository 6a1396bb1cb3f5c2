#!/usr/bin/env python3

import argparse
import pathlib

PORTS = 4


def west_order(beams):
    names = []
    for beam in range(beams):
        names.append(f"beam_valid[{beam}]")
        names.extend(f"beam_data[{32 * beam + bit}]" for bit in range(32))
    return names


def east_order():
    names = []
    for port in range(PORTS):
        names.append(f"demod_valid[{port}]")
        names.append(f"demod_start[{port}]")
        names.extend(f"demod_data[{32 * port + bit}]" for bit in range(32))
        names.extend(f"demod_beam[{5 * port + bit}]" for bit in range(5))
        names.extend(f"demod_symbol[{4 * port + bit}]" for bit in range(4))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beams", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    if not 12 <= args.beams <= 20:
        parser.error(f"beam count {args.beams} is outside 12 to 20")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "west.txt").write_text("\n".join(west_order(args.beams)) + "\n")
    (args.out / "east.txt").write_text("\n".join(east_order()) + "\n")


if __name__ == "__main__":
    main()
