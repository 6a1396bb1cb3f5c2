#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Prints the RTL files or defines of the design, from its design "
                                     "description once it exists.")
    parser.add_argument("what", choices=["files", "defines"])
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="the level's design description")
    args = parser.parse_args()
    design = args.design
    if design.is_file():
        data = json.loads(design.read_text())
        if args.what == "files":
            print(" ".join(data["files"]))
        else:
            defines = data.get("defines") or []
            if isinstance(defines, dict):
                defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
            print(" ".join(defines))
        return
    if args.what == "defines":
        return
    rtl = sorted(pathlib.Path("rtl").glob("*.sv"))
    if not rtl:
        sys.exit(f"sources: no {design} and no rtl/*.sv")
    package = [path for path in rtl if path.name == "bta_pkg.sv"]
    print(" ".join(str(path) for path in package + [path for path in rtl if path not in package]))


if __name__ == "__main__":
    main()
