#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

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


def rename_lef_macro(text, name):
    """The LEF text with its one macro, its foreign cell and its end renamed."""
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros in the LEF, one expected")
    old = re.escape(macros[0])
    return re.sub(rf"^(MACRO |END |  FOREIGN ){old}\b", rf"\g<1>{name}", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Copies a Liberty or LEF view without one of its pins, or with its "
                                                 "macro renamed, or the integration notes without a level's clock "
                                                 "arrival table.")
    parser.add_argument("--view", required=True)
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--port", help="the pin to leave out, a bus bit as name[index]")
    spoil.add_argument("--rename", help="the name that the abstract's macro takes")
    spoil.add_argument("--drop-arrivals", metavar="CELL", help="the level whose clock arrival table the notes lose")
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
