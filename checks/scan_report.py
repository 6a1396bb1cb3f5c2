#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

CHAIN = re.compile(r"chain (\d+) (clk_core|pclk) length (\d+)")
BROKEN = re.compile(r"chain (\d+) (clk_core|pclk) broken: .*")
SHIFTED = re.compile(r"shifted (\d+) cycles of ([\d.]+) ns")
VERDICT = re.compile(r"SCAN (SHIFT DONE|SHIFT BROKEN|TIME LIMIT)")


def main():
    parser = argparse.ArgumentParser(description="Judges the scan shift simulation from its log and the netlist.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--apb-chain", type=int, required=True)
    args = parser.parse_args()

    lengths = {}
    clocks = {}
    broken = []
    verdict = None
    unread = []
    for line in pathlib.Path(args.log).read_text().splitlines():
        if match := CHAIN.fullmatch(line):
            lengths[int(match.group(1))] = int(match.group(3))
            clocks[int(match.group(1))] = match.group(2)
        elif match := BROKEN.fullmatch(line):
            broken.append(line)
            clocks[int(match.group(1))] = match.group(2)
        elif match := VERDICT.fullmatch(line):
            verdict = match.group(1)
        elif not SHIFTED.fullmatch(line):
            unread.append(line)
        print(line)

    # every flop of the netlist must be a scan flop, and every scan flop in a chain
    netlist = pathlib.Path(args.netlist).read_text()
    scan_flops = len(re.findall(r"^ sg13g2_sdf\w+ ", netlist, re.M))
    plain_flops = len(re.findall(r"^ sg13g2_(?:df\w+|dlh\w+|dll\w+) ", netlist, re.M))

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    check(not unread, f"every line of the log read{': not ' + repr(unread[0]) if unread else ''}")
    check(verdict == "SHIFT DONE", f"simulation verdict: {verdict or 'none'}")
    check(sorted(clocks) == list(range(args.chains)), f"{len(clocks)} of {args.chains} chains reported")
    check(not broken, f"{args.chains - len(broken)} of {args.chains} chains repeat the pattern at scan_out")
    expected = ["pclk" if chain == args.apb_chain else "clk_core" for chain in range(args.chains)]
    check([clocks.get(chain) for chain in range(args.chains)] == expected, f"chain {args.apb_chain} alone on pclk")
    core = [length for chain, length in lengths.items() if chain != args.apb_chain]
    check(bool(core) and max(core) - min(core) <= 1,
          f"clk_core chains of {min(core, default=0)} to {max(core, default=0)} flops; "
          f"chain {args.apb_chain} on pclk holds {lengths.get(args.apb_chain, 0)}")
    check(sum(lengths.values()) == scan_flops, f"{sum(lengths.values())} flops shifted of {scan_flops} scan flops in the netlist")
    check(plain_flops == 0, f"{plain_flops} flops or latches without scan in the netlist")

    print(f"scan shift: {'FAIL' if failures else 'pass'}, {len(failures)} of the checks above failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
