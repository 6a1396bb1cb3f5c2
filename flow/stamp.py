#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in paths:
        total.update(b"file\0" + str(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrites a stamp file only when the content of its inputs changes, "
        "so that make reruns a stage by content and not by file dates.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that the stage depends on, such as NAME=VALUE")
    args = parser.parse_args()
    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp: missing inputs: {' '.join(missing)}")
    new = digest(args.inputs, args.value) + "\n"
    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if new != old:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(new)


if __name__ == "__main__":
    main()
