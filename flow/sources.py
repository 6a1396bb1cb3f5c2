#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Prints the RTL files or defines of the design, from design.json once it exists.")
    parser.add_argument("what", choices=["files", "defines"])
    args = parser.parse_args()
    design = pathlib.Path("design.json")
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
        sys.exit("sources: no design.json and no rtl/*.sv")
    package = [path for path in rtl if path.name == "bta_pkg.sv"]
    print(" ".join(str(path) for path in package + [path for path in rtl if path not in package]))


if __name__ == "__main__":
    main()
