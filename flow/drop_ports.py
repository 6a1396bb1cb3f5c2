#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies a flat netlist with some output ports of the top turned into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) + len(args.port) != len(ports):
        sys.exit(f"drop_ports: {args.netlist} lacks some of {args.port}")
    body = text[header.end():]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    args.out.write_text(text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");" + body)


if __name__ == "__main__":
    main()
