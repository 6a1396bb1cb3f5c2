#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

# port groups by mode: the functional model times the functional ports, and the scan ports in shift
GROUPS = {
    "func": {
        "west": "beam_valid* beam_data*",
        "slot_strobe": "slot_strobe",
        "east": "demod_*",
        "apb": "paddr* psel penable pwrite pwdata* prdata* pready pslverr",
        "bist": "bist_*",
    },
    "shift": {
        "scan": "scan_in* scan_out*",
    },
}
CORNERS = ("slow", "fast")
NOTES = {}
GROUP_LINE = re.compile(r"^group (\w+) (\d+) (-?[\d.]+) (\S+) (-?[\d.]+) (\S+)$", re.M)

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ADORNMENT = re.compile(r"([=\-~^\"'`#*+.:_])\1*")
ARRIVAL_TABLE = re.compile(r"^\.\. list-table:: Clock arrival at the registers, functional mode.*?\n\n"
                           r"(.*?)(?=\n\n\S|\n*\Z)", re.M | re.S)
SHIFT_ARRIVAL = re.compile(r"In\s+shift\s+mode\s+the\s+mean\s+arrival\s+of\s+``clk_core``\s+is\s+([\d.]+)\s+ns\s+"
                           r"at\s+the\s+slow\s+corner\s+and\s+([\d.]+)\s+ns\s+at\s+the\s+fast\s+one")


def netlist_ports(path, module):
    """Port declarations of one module of a netlist, (direction, msb, lsb or None, name), and the names that its
    connections and assignments use."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in DECLARATION.findall(body):
        ports.append((direction, int(msb) if msb else None, int(lsb) if lsb else None, name))
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    uses = re.sub(r"\\\S+", " ", DECLARATION.sub("", body[body.index(";") + 1:]))
    used = set(re.findall(r"(?<![\w.])(\w+(?:\[\d+\])?)", uses))
    return ports, used


def port_bits(ports, used):
    """Each port bit with its direction, and whether the block connects it to anything."""
    bits = []
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits.append((name, direction, name in used))
            continue
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            bit = f"{name}[{index}]"
            bits.append((bit, direction, bit in used or name in used))
    return bits


def top_netlist(ports, block, top):
    names = [name for _, _, _, name in ports]
    lines = [f"module {top} ({', '.join(names)});"]
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {block} u_{block} (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def headings(text):
    """Section titles of a reStructuredText document: (offset, depth, title), depth by the order in which the
    underline characters first appear."""
    lines = text.splitlines(keepends=True)
    offsets = [0]
    for line in lines:
        offsets.append(offsets[-1] + len(line))
    characters = []
    found = []
    for index in range(len(lines) - 1):
        title, underline = lines[index].rstrip(), lines[index + 1].rstrip()
        if title and not title[0].isspace() and ADORNMENT.fullmatch(underline) and len(underline) >= len(title):
            if underline[0] not in characters:
                characters.append(underline[0])
            found.append((offsets[index], characters.index(underline[0]), title))
    return found


def level_spans(text, block, top, levels):
    """Where the integration notes give a level's own figures: the sections whose titles name its cell and no other
    level's. The released level, whose cell is the RTL top, may instead take the notes without the sections of
    other levels."""
    def named(title):
        return {level for level in set(levels) | {block} if re.search(rf"(?<!\w){re.escape(level)}(?!\w)", title)}

    sections = []
    found = headings(text)
    for index, (start, depth, title) in enumerate(found):
        end = next((offset for offset, deeper, _ in found[index + 1:] if deeper <= depth), len(text))
        if named(title):
            sections.append((start, end, named(title)))
    own = [(start, end) for start, end, names in sections if names == {block}]
    if not own:
        if block != top:
            raise ValueError(f"no section of the integration notes has a title that names {block}")
        cuts = sorted((start, end) for start, end, names in sections if block not in names)
        own, position = [], 0
        for start, end in cuts:
            if start > position:
                own.append((position, start))
            position = max(position, end)
        own.append((position, len(text)))
    spans = []
    for start, end in sorted(own):
        if spans and start <= spans[-1][1]:
            spans[-1] = (spans[-1][0], max(spans[-1][1], end))
        else:
            spans.append((start, end))
    return spans


def arrival_table(text, block, top, levels):
    """The one clock arrival table of a level's part of the integration notes, as a match in the whole text."""
    tables = [match for start, end in level_spans(text, block, top, levels)
              for match in ARRIVAL_TABLE.finditer(text[:end], start)]
    if len(tables) != 1:
        raise ValueError(f"{len(tables)} tables of the clock arrival at the registers in the integration notes on "
                         f"{block}, one expected")
    return tables[0]


def clock_arrivals(path, block, top, levels):
    """Mean clock arrival at the registers by mode, corner and clock, from the level's part of the integration
    notes."""
    text = pathlib.Path(path).read_text()
    try:
        table = arrival_table(text, block, top, levels)
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None
    arrivals = {}
    for row in re.split(r"^   \* - ", table.group(1), flags=re.M)[2:]:
        cells = [cell.strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        clock = re.fullmatch(r"``(\w+)``", cells[0])
        corner = re.match(r"(slow|typical|fast)\b", cells[1])
        mean = re.fullmatch(r"([\d.]+) ns", cells[2])
        if not (clock and corner and mean):
            raise ValueError(f"{path}: unreadable row in the clock arrival table: {' | '.join(cells)}")
        arrivals.setdefault("func", {}).setdefault(corner.group(1), {})[clock.group(1)] = float(mean.group(1))
    shifts = [match for start, end in level_spans(text, block, top, levels)
              for match in SHIFT_ARRIVAL.finditer(text[:end], start)]
    if len(shifts) != 1:
        raise ValueError(f"{path}: {len(shifts)} statements of the mean arrival of clk_core in shift mode in the "
                         f"notes on {block}, one expected")
    shift = shifts[0]
    arrivals["shift"] = {"slow": {"clk_core": float(shift.group(1))}, "fast": {"clk_core": float(shift.group(2))}}
    for corner in ("slow", "fast"):
        if sorted(arrivals["func"].get(corner, {})) != ["clk_core", "pclk"]:
            raise ValueError(f"{path}: the clock arrival table lacks clk_core or pclk at the {corner} corner")
    return arrivals


def write_inputs(args):
    """Top netlist, port bits, clock arrivals and port groups for the timer sessions."""
    ports, used = netlist_ports(args.netlist, args.top)
    arrivals = clock_arrivals(args.integration, args.block, args.top, args.levels)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "top.v").write_text(top_netlist(ports, args.block, f"{args.block}_views_top"))
    bits = port_bits(ports, used)
    (args.out / "ports.txt").write_text("".join(f"{name} {direction} {'connected' if connected else 'open'}\n"
                                                for name, direction, connected in bits))
    lines = [f"dict set arrival {mode} {corner} {clock} {mean}\n" for mode, corners in arrivals.items()
             for corner, clocks in corners.items() for clock, mean in clocks.items()]
    (args.out / "arrival.tcl").write_text("".join(lines))
    lines = [f"dict set groups {mode} {group} {{{patterns}}}\n" for mode, groups in GROUPS.items()
             for group, patterns in groups.items()]
    (args.out / "groups.tcl").write_text("".join(lines))
    open_bits = [name for name, _, connected in bits if not connected]
    print(f"{len(bits)} port bits of {args.block} in the final netlist, {len(open_bits)} connected to nothing inside"
          f"{': ' + ' '.join(open_bits) if open_bits else ''}")


def gds_top_cells(path):
    """Cells of a GDS stream that no other cell references."""
    data = pathlib.Path(path).read_bytes()
    defined, referenced = [], set()
    position = 0
    while position + 4 <= len(data):
        length, kind = int.from_bytes(data[position:position + 2], "big"), data[position + 2]
        if length < 4:
            raise ValueError(f"{path}: a record of {length} bytes at byte {position}")
        if kind in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if kind == 0x06:
                defined.append(name)
            else:
                referenced.add(name)
        elif kind == 0x04:
            break
        position += length
    return [name for name in defined if name not in referenced]


def view_names(views, block):
    """The names that each hand-off view gives the block, against the level's cell name: (view, found, wanted)."""
    def head(path, size=1 << 16):
        with open(path, errors="replace") as handle:
            return handle.read(size)

    names = [(f"{block}.lef", re.findall(r"^MACRO (\S+)", (views / f"{block}.lef").read_text(), re.M), [block]),
             (f"{block}.v", re.findall(r"^\s*module\s+(\w+)", (views / f"{block}.v").read_text(), re.M), [block]),
             (f"{block}.gds", gds_top_cells(views / f"{block}.gds"), [block])]
    for corner in CORNERS:
        liberty = (views / f"{block}_{corner}.lib").read_text()
        names.append((f"{block}_{corner}.lib library",
                      re.findall(r"^\s*library\s*\(\s*\"?([\w$]+)", liberty, re.M), [f"{block}_{corner}"]))
        names.append((f"{block}_{corner}.lib cells",
                      re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", liberty, re.M), [block]))
        spef = head(views / f"{block}_{corner}.spef")
        names.append((f"{block}_{corner}.spef", re.findall(r'^\*DESIGN "([^"]*)"', spef, re.M), [block]))
    for mode in GROUPS:
        names.append((f"{block}_{mode}.sdc", re.findall(r"^current_design (\S+)", head(views / f"{block}_{mode}.sdc"),
                                                         re.M), [block]))
    return names


def run_session(args, mode, corner):
    """One timer session: its group figures and its failures, among them a missing verdict or one that the exit
    status contradicts."""
    log = args.out / f"{mode}_{corner}.log"
    environment = dict(os.environ, VIEWS_DIR=str(args.views), WORK_DIR=str(args.out), CONSTRAINTS_DIR=args.constraints,
                       CORNER=corner, MODE=mode, BLOCK=args.block, TOP=args.top, TECH_LEF=args.tech_lef,
                       CELL_LEF=args.cell_lef,
                       CELL_LIBERTY=getattr(args, f"cell_liberty_{corner}"))
    command = shlex.split(args.timer) + [args.script]
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        return {}, [f"{mode} {corner}: the timer ran past {args.time_limit} s"]
    text = log.read_text()
    figures = {match.group(1): match.groups()[1:] for match in GROUP_LINE.finditer(text)}
    failures = [f"{mode} {corner}: {line.removeprefix('FAIL ')}" for line in text.splitlines()
                if line.startswith("FAIL")]
    for line in text.splitlines():
        if line.startswith("note "):
            NOTES.setdefault(line.removeprefix("note "), []).append(f"{mode} {corner}")
    verdict = re.search(rf"^VIEWS READBACK (PASS|FAIL) {mode} {corner}\b", text, re.M)
    if not verdict:
        failures.append(f"{mode} {corner}: the timer ended without a verdict, exit status {status} (see {log})")
    elif (verdict.group(1) == "PASS") != (status == 0):
        failures.append(f"{mode} {corner}: verdict {verdict.group(1)} with exit status {status}")
    for group in GROUPS[mode]:
        if group not in figures:
            failures.append(f"{mode} {corner}: no figures for the group {group}")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back in a top that holds only the "
                                                 "block: ports, pins and outline, and the port budgets at each "
                                                 "corner.")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--block", required=True, help="the level's cell name in the views")
    parser.add_argument("--top", required=True, help="the RTL top, the module of the final netlist and the name of "
                                                    "the constraints")
    parser.add_argument("--levels", nargs="+", required=True, help="cell names of every level")
    parser.add_argument("--netlist", required=True, help="the block's final netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the block's final DEF")
    parser.add_argument("--integration", required=True, help="the integration notes")
    parser.add_argument("--interface", required=True, help="the interface document with the port table")
    parser.add_argument("--pins", required=True, help="folder of the pin orders")
    parser.add_argument("--constraints", required=True, help="folder of the block's constraints")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-liberty-slow", required=True)
    parser.add_argument("--cell-liberty-fast", required=True)
    parser.add_argument("--timer", required=True, help="the timer's command line, without the script")
    parser.add_argument("--script", required=True, help="the timer's script")
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        write_inputs(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("VIEWS FAIL")
        sys.exit(1)
    failures = []

    # the level's cell name in every view
    try:
        for view, found, wanted in view_names(args.views, args.block):
            right = found == wanted
            print(f"{'ok   ' if right else 'FAIL '} {view}: {' '.join(found) or 'none'}")
            if not right:
                failures.append(f"names: {view} names {' '.join(found) or 'nothing'}, not {' '.join(wanted)}")
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL  {error}")
        failures.append(f"names: {error}")

    # outline and pins
    pins = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("views_pins.py")),
                           "--lef", str(args.views / f"{args.block}.lef"), "--block", args.block,
                           "--def", args.layout, "--ports", str(args.out / "ports.txt"),
                           "--interface", args.interface, "--pins", args.pins], capture_output=True, text=True)
    (args.out / "pins.txt").write_text(pins.stdout + pins.stderr)
    print(pins.stdout + pins.stderr, end="")
    if pins.returncode:
        reasons = [line[4:].strip() for line in pins.stdout.splitlines() if line.startswith("FAIL")]
        failures.append("pins: " + ("; ".join(reasons) or f"exit status {pins.returncode}"))

    # port budgets, one session a mode and corner
    table = {}
    for mode in GROUPS:
        for corner in CORNERS:
            figures, session_failures = run_session(args, mode, corner)
            failures.extend(session_failures)
            for group, values in figures.items():
                table[(group, mode, corner)] = values

    for note, sessions in NOTES.items():
        print(f"note ({', '.join(sessions)}) {note}")
    print(f"{'group':<12} {'mode':<6} {'corner':<6} {'ports':>5} {'setup ns':>9}  {'at':<18} {'hold ns':>8}  at")
    for mode, groups in GROUPS.items():
        for group in groups:
            for corner in CORNERS:
                if (group, mode, corner) not in table:
                    print(f"{group:<12} {mode:<6} {corner:<6} {'-':>5} {'missing':>9}")
                    continue
                count, setup, setup_port, hold, hold_port = table[(group, mode, corner)]
                print(f"{group:<12} {mode:<6} {corner:<6} {count:>5} {float(setup):>9.3f}  {setup_port:<18} "
                      f"{float(hold):>8.3f}  {hold_port}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"VIEWS {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
