#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Copies a Liberty or LEF view without one of its pins.")
    parser.add_argument("--view", required=True)
    parser.add_argument("--port", required=True, help="the pin to leave out, a bus bit as name[index]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.view).read_text()
    try:
        if args.view.endswith(".lib"):
            result = drop_liberty_pin(text, args.port)
        elif args.view.endswith(".lef"):
            result = drop_lef_pin(text, args.port)
        else:
            raise ValueError(f"{args.view} is neither .lib nor .lef")
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    pathlib.Path(args.out).write_text(result)
    print(f"{args.out}: {args.view} without {args.port}, {len(text) - len(result)} characters fewer")


if __name__ == "__main__":
    main()
