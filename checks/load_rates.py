#!/usr/bin/env python3

import argparse
import collections
import re
import sys

BANKS = 8
PORTS = 4
SMALLEST_GATED = 16

# kinds of group
HOLD = "hold"
EVERY = "every"
GATED = "gated"
SEEN = "seen"

KIND_TEXT = {
    HOLD: "hold multiplexer",
    EVERY: "loads every cycle",
    GATED: "own gate",
    SEEN: "released gate",
}


class CheckError(Exception):
    pass


Group = collections.namedtuple("Group", "unit name scopes kind reset clock registers")


def fields(*names):
    return lambda scope: [(f"{scope}.{name}", None) for name in names]


def crossbar_port(*ranges):
    def registers(scope):
        port = int(re.search(r"\[(\d+)\]$", scope).group(1))
        return [(f"u_crossbar.{name}", (port * width, port * width + width - 1)) for name, width in ranges]
    return registers


def inventory(beams):
    ingress = [f"g_ingress[{b}].u_ingress" for b in range(beams)]
    banks = [f"g_bank[{k}].u_bank" for k in range(BANKS)]
    ports = [f"u_crossbar.g_port[{p}]" for p in range(PORTS)]
    beam_state = [f"u_scheduler.g_beam[{b}]" for b in range(beams)]
    egress = [f"g_egress[{p}].u_egress" for p in range(PORTS)]
    return [
        Group("ingress", "sample", ingress, HOLD, False, "clk_core", fields("sample_data")),
        Group("ingress", "pair", ingress, HOLD, False, "write_clk", fields("pair_data")),
        Group("ingress", "odd word", ingress, HOLD, False, "write_clk", fields("word_odd", "word_address")),
        Group("ingress", "ring", ingress, HOLD, True, "write_clk", fields("ring")),
        Group("ingress", "head", ingress, HOLD, False, "write_clk", fields("head_data", "head_word")),
        Group("ingress", "tail", ingress, HOLD, False, "write_clk", fields("tail_data", "tail_word")),
        Group("banks", "address", banks, HOLD, False, "clk_core", fields("address")),
        Group("banks", "bus data", banks, HOLD, False, "clk_core", fields("bus_data")),
        Group("banks", "read data", banks, HOLD, False, "clk_core", fields("read_data")),
        Group("banks", "mouth data", banks, HOLD, False, "clk_core", fields("mouth_data")),
        Group("crossbar", "tag stages", ["u_crossbar"], EVERY, False, "clk_core",
              fields("bank_stage", "half_stage", "beam_stage", "symbol_stage", "start_stage")),
        Group("crossbar", "word data", ports, HOLD, False, "clk_core", crossbar_port(("word_data", 64))),
        Group("crossbar", "word tags", ports, EVERY, False, "clk_core",
              crossbar_port(("word_half", 1), ("word_beam", 5), ("word_symbol", 4), ("word_start", 1))),
        Group("scheduler", "applied", ["u_scheduler"], GATED, True, "apply_clk", fields("applied_enable", "newest")),
        Group("scheduler", "applied offset", ["u_scheduler"], GATED, False, "apply_clk", fields("applied_offset")),
        Group("scheduler", "plan bank 0", ["u_scheduler"], GATED, False, "plan_clk",
              lambda scope: [("u_scheduler.g_plan_bank[0].plan", None)]),
        Group("scheduler", "plan bank 1", ["u_scheduler"], GATED, False, "plan_clk",
              lambda scope: [("u_scheduler.g_plan_bank[1].plan", None)]),
        Group("scheduler", "position", beam_state, HOLD, True, "beam_clk", fields("symbol", "position", "past_end")),
        Group("scheduler", "pointer", beam_state, HOLD, False, "beam_clk", fields("pointer")),
        Group("scheduler", "due head", beam_state, HOLD, False, "beam_clk", fields("head")),
        Group("scheduler", "due tail", beam_state, HOLD, False, "beam_clk", fields("tail")),
        Group("config_sync", "staged", ["u_config_sync"], GATED, False, "staged_clk", fields("staged")),
        Group("config_sync", "loss hold", ["u_config_sync"], EVERY, True, "clk_core",
              fields("due_lost_held", "issue_lost_held", "word_lost_held", "full_held")),
        Group("config_sync", "loss counters", ["u_config_sync"], EVERY, True, "clk_core",
              fields("dropped", "queue_full_cycles")),
        Group("config_sync", "snapshot", ["u_config_sync"], GATED, True, "snapshot_clk", fields("snapshot")),
        Group("apb", "held inputs", ["u_apb"], EVERY, False, "pclk", fields("address_held", "data_held")),
        Group("apb", "working", ["u_apb"], GATED, True, "working_clk", fields("working")),
        Group("apb", "holding", ["u_apb"], GATED, False, "holding_clk", fields("holding")),
        Group("apb", "status copy", ["u_apb"], GATED, True, "status_clk", fields("status_copy")),
        Group("apb", "outputs", ["u_apb"], EVERY, True, "pclk", fields("pready", "pslverr", "prdata")),
        Group("egress", "unpack", egress, SEEN, True, "port_clk",
              fields("unpack_valid", "unpack_start", "unpack_data", "unpack_beam", "unpack_symbol")),
        Group("egress", "output", egress, SEEN, True, "port_clk",
              fields("demod_valid", "demod_start", "demod_data", "demod_beam", "demod_symbol")),
        Group("bist", "request words", ["u_bist"], GATED, False, "request_clk",
              fields("test_address", "test_data", "test_mask")),
        Group("bist", "read word", ["u_bist"], GATED, True, "read_clk", fields("bist_dout")),
    ]


# simulation log

LINE = re.compile(r"^load_rates (\S+) group '([^']*)' flops (\d+) loads (\d+) cycles (\d+) edges (\d+) "
                  r"first (-?\d+) last (-?\d+)$")
Count = collections.namedtuple("Count", "flops loads cycles edges first last")


def instance_of(path):
    parts = path.split(".")
    if parts[:2] != ["bta_tb", "dut"]:
        raise CheckError(f"monitor {path} is not inside bta_tb.dut")
    return ".".join(part for part in parts[2:] if not part.startswith("u_load_rates"))


def read_log(path):
    lines = open(path).read().splitlines()
    finish = [i for i, line in enumerate(lines) if re.match(r"^- .*Verilog \$finish", line)]
    if not finish:
        raise CheckError(f"{path}: the simulation did not reach \\$finish")
    verdict = lines[finish[0] - 1] if finish[0] > 0 else ""
    if verdict != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{path}: the workload test did not pass ({verdict})")
    counts = {}
    for line in lines:
        if not line.startswith("load_rates "):
            continue
        match = LINE.match(line)
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        key = (instance_of(match.group(1)), match.group(2))
        if key in counts:
            raise CheckError(f"{path}: {key[1]} of {key[0]} is counted twice")
        counts[key] = Count(*(int(value) for value in match.groups()[2:]))
    return counts


def domain_of(group):
    return "pclk" if group.unit == "apb" else "clk_core"


def check_counts(groups, counts):
    problems = []
    expected = {(scope, group.name): group for group in groups for scope in group.scopes}
    for key in sorted(expected):
        if key not in counts:
            problems.append(f"no count of {key[1]} in {key[0]}")
    for key in sorted(counts):
        if key not in expected:
            problems.append(f"count of {key[1]} in {key[0]} is not in the inventory")
    cycles = collections.defaultdict(set)
    for key, count in sorted(counts.items()):
        if count.edges == 0:
            problems.append(f"the counter of {key[1]} in {key[0]} saw no clock edge")
        elif count.cycles == 0:
            problems.append(f"the counter of {key[1]} in {key[0]} saw no cycle out of reset")
        if count.loads > count.cycles:
            problems.append(f"{key[1]} in {key[0]} loads in more cycles than it counted")
        if count.flops == 0:
            problems.append(f"{key[1]} in {key[0]} has no flops")
        if key in expected:
            cycles[domain_of(expected[key])].add((count.edges, count.cycles))
    for domain, seen in sorted(cycles.items()):
        if len(seen) > 1:
            problems.append(f"the {domain} counters disagree on their edges and cycles: {sorted(seen)}")
    if problems:
        raise CheckError("\n".join(problems))


# instance power

def read_power(path):
    flops = {}
    cells = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: unexpected columns {header}")
        total_column = header.index("total_w")
        for line in table:
            row = line.rstrip("\n").split("\t")
            name, cell, total = row[0], row[1], float(row[total_column])
            cells.append((name, cell, total))
            if "$_" in name and re.match(r"sg13g2_s?df", cell):
                register = name.split("$_")[0]
                match = re.match(r"^(.*)\[(\d+)\]$", register)
                base, bit = (match.group(1), int(match.group(2))) if match else (register, None)
                flops.setdefault(base, {})[bit] = total
    return flops, cells


def group_power(group, scope, flops):
    count = 0
    watts = 0.0
    for base, bits in group.registers(scope):
        for bit, total in flops.get(base, {}).items():
            if bits is None or (bit is not None and bits[0] <= bit <= bits[1]):
                count += 1
                watts += total
    return count, watts


def unit_of(name):
    for prefix, unit in (("g_ingress[", "ingress"), ("g_bank[", "banks"), ("u_crossbar.", "crossbar"),
                         ("u_scheduler.", "scheduler"), ("g_egress[", "egress"), ("u_apb.", "apb"),
                         ("u_config_sync.", "config_sync"), ("u_bist.", "bist")):
        if name.startswith(prefix):
            return unit
    if name.startswith("clkbuf_") or name.startswith("macro_clock_"):
        return "clock tree"
    return "rest"


def clock_of(name):
    for key, clock in (("_g_ingress_", "ingress write clocks"), ("_u_scheduler_", "scheduler gated clocks"),
                       ("_g_egress_", "egress port clocks"), ("_u_apb_", "apb gated clocks"),
                       ("_u_config_sync_", "config_sync gated clocks"), ("_u_bist_", "bist gated clocks")):
        if key in name:
            return clock
    if name.endswith("pclk"):
        return "pclk"
    return "clk_core"


def unit_table(cells):
    units = collections.OrderedDict((unit, [0.0, 0.0, 0.0, 0.0]) for unit in (
        "ingress", "banks", "crossbar", "scheduler", "egress", "apb", "config_sync", "bist", "clock tree", "rest"))
    clocks = collections.OrderedDict((clock, 0.0) for clock in (
        "clk_core", "ingress write clocks", "scheduler gated clocks", "egress port clocks", "pclk", "apb gated clocks",
        "config_sync gated clocks", "bist gated clocks"))
    for name, cell, total in cells:
        unit = unit_of(name)
        units[unit][0] += total
        if cell.startswith("RM_IHPSG13"):
            units[unit][3] += total
        elif "$_" in name and re.match(r"sg13g2_s?df", cell):
            units[unit][1] += total
        elif cell.startswith("sg13g2_slgcp"):
            units[unit][2] += total
        if unit == "clock tree":
            clocks[clock_of(name)] += total
    return units, clocks


# verdict by the gating rule

def verdict(group, count):
    if group.kind == GATED:
        return "gated", "own gate, as released"
    if group.kind == SEEN:
        return "keep", "seen at a port while not loading"
    if group.kind == EVERY:
        return "keep", "loads every cycle"
    if count.flops < SMALLEST_GATED:
        return "keep", f"fewer than {SMALLEST_GATED} flops"
    if 2 * count.loads > count.cycles:
        return "keep", "loads in more than half the cycles"
    return "gate", "loads in at most half the cycles"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(groups, counts, beams, power):
    header = ["unit", "group", "instances", "flops", "all flops"]
    if power:
        header.append("mW")
    header += ["loads", "load rate", "lowest", "highest", "in span", "kind", "clock", "reset", "verdict", "reason"]
    rows = []
    gates = 0
    gated_flops = 0
    gated_watts = 0.0
    problems = []
    for group in groups:
        instances = [(scope, counts[(scope, group.name)]) for scope in group.scopes]
        flops = sorted({count.flops for _, count in instances})
        loads = sum(count.loads for _, count in instances)
        cycles = sum(count.cycles for _, count in instances)
        rates = [count.loads / count.cycles for _, count in instances]
        spans = [count.loads / (count.last - count.first + 1) for _, count in instances if count.loads > 0]
        verdicts = collections.Counter(verdict(group, count) for _, count in instances)
        row = [group.unit, group.name, len(instances), "/".join(str(flop) for flop in flops),
               sum(count.flops for _, count in instances)]
        if power:
            watts = 0.0
            for scope, count in instances:
                matched, total = group_power(group, scope, power)
                if matched != count.flops:
                    problems.append(f"{group.name} in {scope}: {matched} flops in the power table, {count.flops} "
                                    f"counted")
                watts += total
                if verdict(group, count)[0] == "gate":
                    gated_watts += total
            row.append(f"{watts * 1000:.3f}")
        row += [loads, f"{loads / cycles:.4f}", f"{min(rates):.4f}", f"{max(rates):.4f}",
                f"{sum(spans) / len(spans):.4f}" if spans else "none", KIND_TEXT[group.kind], group.clock,
                "yes" if group.reset else "no"]
        if len(verdicts) == 1:
            (outcome, reason), = verdicts
            row += [outcome, reason]
        else:
            row += [", ".join(f"{outcome} {number}" for (outcome, _), number in sorted(verdicts.items())),
                    ", ".join(sorted({reason for _, reason in verdicts}))]
        for (outcome, _), number in verdicts.items():
            if outcome == "gate":
                gates += number
        gated_flops += sum(count.flops for _, count in instances if verdict(group, count)[0] == "gate")
        rows.append(row)
    if problems:
        raise CheckError("\n".join(problems))
    clk_core = next(count for key, count in counts.items() if key[1] == "sample")
    lines = [f"Load rates at {beams} beams, over the {clk_core.cycles} clk_core cycles of the workload run after its "
             f"last reset (pclk cycles on the APB side). The kind, clock and reset columns describe the RTL of "
             f"release 1.3.", ""]
    lines += rst_table(header, rows)
    summary = f"The rule gates {gates} groups with {gated_flops} flops"
    if power:
        summary += f", whose flops took {gated_watts * 1000:.3f} mW in release 1.2"
    lines += ["", summary + ". The rate in span counts the cycles from an instance's first load to its last."]
    return lines


def power_report(cells):
    units, clocks = unit_table(cells)
    rows = [[unit, f"{total * 1000:.3f}", f"{flops * 1000:.3f}", f"{gates * 1000:.3f}", f"{macros * 1000:.3f}",
             f"{(total - flops - gates - macros) * 1000:.3f}"] for unit, (total, flops, gates, macros) in units.items()]
    rows.append(["all", f"{sum(row[0] for row in units.values()) * 1000:.3f}", "", "", "", ""])
    lines = ["", "Power of release 1.2's bta16 workload by unit, in mW.", ""]
    lines += rst_table(["unit", "total", "flops", "clock gates", "macros", "other cells"], rows)
    lines += ["", "The hold multiplexers carry the names that synthesis gave them, so they are counted among the other "
              "cells of their unit."]
    lines += ["", "Clock tree cells by the clock that they carry, in mW.", ""]
    lines += rst_table(["clock", "mW"], [[clock, f"{total * 1000:.3f}"] for clock, total in clocks.items()])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--beams", type=int, required=True)
    parser.add_argument("--power")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        groups = inventory(args.beams)
        counts = read_log(args.log)
        check_counts(groups, counts)
        flops, cells = read_power(args.power) if args.power else (None, None)
        lines = report(groups, counts, args.beams, flops)
        if cells:
            lines += power_report(cells)
    except (CheckError, OSError) as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
