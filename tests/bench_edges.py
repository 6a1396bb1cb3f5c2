#!/usr/bin/env python3

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

SECONDS = 300


class Unreadable(Exception):
    pass


def run_name(run):
    return ",".join(word.lstrip("+") for word in shlex.split("+test=" + run))


def watchdogs(package):
    """The watchdog of each test task in the bench package: absolute, or counted from the task's first edge."""
    text = pathlib.Path(package).read_text()
    limits = {}
    for match in re.finditer(r"^\s*task test_(\w+)\(\);(.*?)^\s*endtask", text, re.M | re.S):
        body = match.group(2)
        found = re.findall(r"\bwatchdog_edges\s*=\s*(\d+)\s*;", body)
        found += re.findall(r"\bstrobe_run_start\(\s*(\d+)\s*\)\s*;", body)
        others = re.findall(r"\bwatchdog_edges\s*=", body) + re.findall(r"\bstrobe_run_start\(", body)
        if len(found) != 1 or len(others) != 1:
            raise Unreadable(f"{package}: task test_{match.group(1)} has {len(others)} watchdog settings, "
                             f"{len(found)} of them a plain number")
        limits[match.group(1)] = int(found[0])
    if not limits:
        raise Unreadable(f"{package}: no test task")
    return limits


def read_log(path, kind, test, period):
    """Verdict, reason and edge count of one run, as the sign-off reads a run's verdict."""
    text = path.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines:
        raise Unreadable(f"{path}: empty")
    last = lines[-1]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if last != "BENCH PASS" and not failures and not errors:
        raise Unreadable(f"{path}: ends with '{last}', not with a verdict")
    passed = last == "BENCH PASS" and not failures and not errors
    reason = ""
    if not passed:
        first = (failures or errors)[0]
        reason = re.sub(rf"^BENCH FAIL {re.escape(test)}:\s*", "", first)

    finish = re.search(r"^- Verilator: \$finish at ([\d.]+)(ps|ns|us|ms|s);", text, re.M)
    if not finish:
        raise Unreadable(f"{path}: no finish time from the simulator")
    scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}[finish.group(2)]
    latest_ns = (float(finish.group(1)) + 1) * scale
    if kind == "clear":
        return passed, reason, None, ""

    ended = re.findall(rf"^run {re.escape(test)}: (\d+) edges, ", text, re.M)
    watchdog = re.findall(r"^ERROR watchdog at edge (\d+)$", text, re.M)
    counted = re.findall(r"^ERROR edge (\d+): ", text, re.M)
    if len(ended) > 1 or len(watchdog) > 1:
        raise Unreadable(f"{path}: more than one end of run")
    if passed and not ended:
        raise Unreadable(f"{path}: a pass without its end of run")
    if ended:
        edges, mark = int(ended[0]), ""
    elif watchdog:
        edges, mark = int(watchdog[0]), ""
    elif counted and not passed:
        edges, mark = int(counted[-1]), ">="
    else:
        raise Unreadable(f"{path}: no edge count")

    # the simulator prints its finish time in whole units, and the clock may have stopped on the way
    if edges * period > latest_ns:
        raise Unreadable(f"{path}: {edges} edges of {period} ns outrun the finish at {finish.group(1)} "
                         f"{finish.group(2)}")
    return passed, reason, edges, mark


def run(args):
    out = pathlib.Path(args.logs)
    out.mkdir(parents=True, exist_ok=True)
    binary = pathlib.Path(args.binary)
    if not binary.is_file():
        sys.exit(f"{binary}: no bench")

    def one(entry):
        log = out / f"{run_name(entry)}.log"
        words = shlex.split("+test=" + entry) + [f"+period_ns={args.period}"]
        with log.open("w") as stream:
            try:
                subprocess.run([str(binary.resolve()), *words], stdout=stream, stderr=subprocess.STDOUT,
                               cwd=args.root, timeout=SECONDS)
            except subprocess.TimeoutExpired:
                stream.write(f"\nkilled after {SECONDS} s\n")
        return entry

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for entry in pool.map(one, args.runs):
            print(f"beams {args.beams} period {args.period} {run_name(entry)} done")


def table(args):
    limits = watchdogs(args.package)
    rows = []
    for group in args.groups:
        try:
            kind, beams, period, folder = group.split(":", 3)
            period = float(period)
        except ValueError:
            sys.exit(f"{group}: expected KIND:BEAMS:PERIOD:FOLDER")
        if kind not in ("locked", "clear"):
            sys.exit(f"{group}: the kind is locked or clear, not {kind}")
        for entry in args.runs if kind == "locked" else args.clear_runs:
            test = shlex.split(entry)[0]
            path = pathlib.Path(folder) / f"{run_name(entry)}.log"
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
            passed, reason, edges, mark = read_log(path, kind, test, period)
            verdict = "BENCH PASS" if passed else f"BENCH FAIL ({reason})"
            if edges is None:
                rows.append((beams, f"{period:g}", f"bta_clear_tb {entry}", verdict, "-", "-", "-"))
                continue
            if test not in limits:
                raise Unreadable(f"{args.package}: no watchdog for test {test}")
            limit = limits[test]
            rows.append((beams, f"{period:g}", entry, verdict, f"{mark}{edges}", str(limit), str(limit - edges)))

    heading = ("beams", "period_ns", "run", "verdict", "edges", "watchdog", "margin")
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [heading] + rows) + "\n"
    misses = [row for row in rows if row[3] != "BENCH PASS"]
    text += f"\n{len(rows)} runs, {len(misses)} failed\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Runs the locked bench at a given clk_core period and tables each "
                                     "run's verdict and edges against its watchdog.")
    commands = parser.add_subparsers(dest="command", required=True)

    runner = commands.add_parser("run", help="runs a built bench once for each run, the period added last")
    runner.add_argument("--binary", required=True)
    runner.add_argument("--beams", required=True)
    runner.add_argument("--period", required=True)
    runner.add_argument("--logs", required=True)
    runner.add_argument("--root", default=".", help="folder that the runs start in")
    runner.add_argument("--jobs", type=int, default=4)
    runner.add_argument("runs", nargs="+", help='plusargs after +test=, such as "random +seed=1"')

    writer = commands.add_parser("table", help="reads the logs and writes the table; fails on a failed run")
    writer.add_argument("--package", default="tb/bta_bench_pkg.sv")
    writer.add_argument("--out", required=True)
    writer.add_argument("--runs", nargs="+", required=True)
    writer.add_argument("--clear-runs", nargs="*", default=[])
    writer.add_argument("--groups", nargs="+", required=True, help="locked or clear, beams, period and log folder, "
                        "as locked:16:6.25:build/bench160/beams16/p6.25")

    args = parser.parse_args()
    try:
        (run if args.command == "run" else table)(args)
    except Unreadable as error:
        sys.exit(f"cannot read: {error}")


if __name__ == "__main__":
    main()
