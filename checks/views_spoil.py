#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
from decimal import Decimal

from views_check import arrival_table


def drop_liberty_pin(text, name):
    """The Liberty text without the group pin("name") { ... } and its contents."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise ValueError(f'no pin("{name}") in the Liberty')
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                line_start = text.rfind("\n", 0, start) + 1
                return text[:line_start] + text[at + 1:].lstrip(" ").removeprefix("\n")
    raise ValueError(f'pin("{name}") is not closed')


def drop_lef_pin(text, name):
    """The LEF text without the pin from 'PIN name' to 'END name'."""
    pattern = re.compile(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", re.M | re.S)
    result, count = pattern.subn("", text, count=1)
    if not count:
        raise ValueError(f"no PIN {name} in the LEF")
    return result


def move_lef_pin(text, name, step):
    """The LEF text with every rectangle of one pin moved by step, an (x, y) pair in um."""
    pattern = re.compile(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", re.M | re.S)
    pin = pattern.search(text)
    if not pin:
        raise ValueError(f"no PIN {name} in the LEF")

    def move(match):
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2).split())
        return match.group(1) + f"{x1 + step[0]} {y1 + step[1]} {x2 + step[0]} {y2 + step[1]} ;"

    moved, count = re.subn(r"^(\s*RECT\s+(?:MASK \d+\s+)?)(\S+\s+\S+\s+\S+\s+\S+)\s*;", move, pin.group(0), flags=re.M)
    if not count:
        raise ValueError(f"PIN {name} has no RECT")
    return text[:pin.start()] + moved + text[pin.end():]


def grow_lef_macro(text, step):
    """The LEF text with the SIZE of its one macro grown by step, a (width, height) pair in um."""
    sizes = re.findall(r"^\s*SIZE \S+ BY \S+ ;$", text, re.M)
    if len(sizes) != 1:
        raise ValueError(f"{len(sizes)} SIZE statements in the LEF, one expected")

    def grow(match):
        return f"{match.group(1)}{Decimal(match.group(2)) + step[0]} BY {Decimal(match.group(3)) + step[1]} ;"

    return re.sub(r"^(\s*SIZE )(\S+) BY (\S+) ;$", grow, text, flags=re.M)


def rename_lef_macro(text, name):
    """The LEF text with its one macro, its foreign cell and its end renamed."""
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros in the LEF, one expected")
    old = re.escape(macros[0])
    return re.sub(rf"^(MACRO |END |  FOREIGN ){old}\b", rf"\g<1>{name}", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Copies a Liberty or LEF view without one of its pins, or a LEF "
                                                 "with its macro renamed, one pin moved or its size grown, or the "
                                                 "integration notes without a level's clock arrival table.")
    parser.add_argument("--view", required=True)
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--port", help="the pin to leave out, a bus bit as name[index]")
    spoil.add_argument("--rename", help="the name that the abstract's macro takes")
    spoil.add_argument("--drop-arrivals", metavar="CELL", help="the level whose clock arrival table the notes lose")
    spoil.add_argument("--move-pin", help="the LEF pin whose rectangles move by --step")
    spoil.add_argument("--grow", action="store_true", help="grow the LEF macro's size by --step")
    parser.add_argument("--step", nargs=2, type=Decimal, metavar=("X", "Y"), help="um, with --move-pin or --grow")
    parser.add_argument("--top", help="the RTL top, with --drop-arrivals")
    parser.add_argument("--levels", nargs="+", default=[], help="cell names of every level, with --drop-arrivals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.view).read_text()
    try:
        if args.drop_arrivals:
            table = arrival_table(text, args.drop_arrivals, args.top, args.levels)
            result = text[:table.start()] + text[table.end():]
            change = f"without the clock arrival table of {args.drop_arrivals}"
        elif args.move_pin or args.grow:
            if not args.view.endswith(".lef") or not args.step:
                raise ValueError("--move-pin and --grow take a LEF and --step")
            if args.move_pin:
                result = move_lef_pin(text, args.move_pin, args.step)
                change = f"with {args.move_pin} moved by {args.step[0]} {args.step[1]} um"
            else:
                result = grow_lef_macro(text, args.step)
                change = f"with its size grown by {args.step[0]} {args.step[1]} um"
        elif args.rename:
            if not args.view.endswith(".lef"):
                raise ValueError(f"{args.view} is not a LEF")
            result = rename_lef_macro(text, args.rename)
            change = f"with its macro named {args.rename}"
        elif args.view.endswith(".lib"):
            result = drop_liberty_pin(text, args.port)
            change = f"without {args.port}"
        elif args.view.endswith(".lef"):
            result = drop_lef_pin(text, args.port)
            change = f"without {args.port}"
        else:
            raise ValueError(f"{args.view} is neither .lib nor .lef")
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    pathlib.Path(args.out).write_text(result)
    if len(result) < len(text):
        change += f", {len(text) - len(result)} characters fewer"
    print(f"{args.out}: {args.view} {change}")


if __name__ == "__main__":
    main()
