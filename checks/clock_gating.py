#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys

UNITS = {
    "g_ingress": "ingress",
    "g_bank": "banks",
    "u_scheduler": "scheduler",
    "u_crossbar": "crossbar",
    "g_egress": "egress",
    "u_apb": "apb",
    "u_config_sync": "config_sync",
    "u_bist": "bist",
}
UNIT_ORDER = list(UNITS.values()) + ["rest"]


class CheckError(Exception):
    pass


# liberty

LIBERTY_STATEMENT = re.compile(
    r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"\n}]*?)[ \t]*(?:;|(?=\n)|(?=\})))',
    re.S)


def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    text = text.replace("\\\n", "  ")
    root = {"kind": "root", "names": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
        elif match.group(2):
            names = [name.strip().strip('"') for name in match.group(3).split(",")]
            if match.group(4) == "{":
                group = {"kind": match.group(2), "names": names, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip().strip('"')
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def describe_cell(group):
    pins = {}
    for member in group["groups"]:
        if member["kind"] in ("pin", "bus"):
            for name in member["names"]:
                pins[name] = member["attributes"]
    children = collections.defaultdict(list)
    for member in group["groups"]:
        children[member["kind"]].append(member)
    inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [name for name, attributes in pins.items() if attributes.get("direction") in ("output", "inout")]
    clock_pins = {name for name, attributes in pins.items() if attributes.get("clock") == "true"}
    cell = {"name": group["names"][0], "pins": set(pins), "outputs": set(outputs), "clock_pins": clock_pins,
            "kind": "logic"}

    if "clock_gating_integrated_cell" in group["attributes"]:
        clock = [name for name, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        out = [name for name, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true"]
        enable = [name for name, attributes in pins.items() if attributes.get("clock_gate_enable_pin") == "true"]
        if len(clock) != 1 or len(out) != 1:
            raise CheckError(f"clock gate {cell['name']}: {len(clock)} clock and {len(out)} output pins")
        cell.update(kind="gate", clock=clock[0], out=out[0], enable=enable)
    elif children["ff"] or children["latch"]:
        kind = "flop" if children["ff"] else "latch"
        clocks = set()
        for storage in children["ff"] + children["latch"]:
            for key in ("clocked_on", "clocked_on_also", "enable"):
                clocks |= expression_pins(storage["attributes"].get(key, ""))
        if len(clocks) != 1 or not clocks <= cell["pins"]:
            raise CheckError(f"{cell['name']}: clock pins {sorted(clocks)} not understood")
        cell.update(kind=kind, clock=clocks.pop())
    elif children["memory"]:
        cell.update(kind="memory")
    elif clock_pins or children["statetable"]:
        cell.update(kind="unknown clocked")
    elif len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            cell.update(kind="buffer", input=inputs[0], output=outputs[0])
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            cell.update(kind="inverter", input=inputs[0], output=outputs[0])
    elif not inputs and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "").strip()
        if function in ("0", "1"):
            cell.update(kind="tie", value=function)
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty_groups(path)["groups"]:
            for group in library["groups"]:
                if group["kind"] == "cell":
                    cell = describe_cell(group)
                    cells[cell["name"]] = cell
    if not cells:
        raise CheckError(f"no cells in {' '.join(paths)}")
    return cells


# netlist

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}.,;:=#])|(.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.lastindex:
                self.tokens.append((match.lastindex, match.group(match.lastindex), match.start()))
        self.position = 0
        self.inputs = set()
        self.instances = []
        self.aliases = {}
        self.errors = []
        self.parse()

    def line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("end of file")
        kind, text, offset = self.tokens[self.position]
        if kind == 5 or (expected is not None and text != expected):
            raise CheckError(f"'{expected or 'a statement'}' expected, found '{text}'")
        self.position += 1
        return text

    def name(self):
        kind, text, offset = self.tokens[self.position] if self.position < len(self.tokens) else (0, None, 0)
        if kind not in (1, 2):
            raise CheckError(f"a name expected, found '{text}'")
        self.position += 1
        return text[1:] if kind == 1 else text

    def number(self):
        text = self.take()
        if not text.isdigit():
            raise CheckError(f"a number expected, found '{text}'")
        return int(text)

    def net(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.net()
            while self.peek() == ",":
                self.take(",")
                bits += self.net()
            self.take("}")
            return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else 0
        if kind == 3:
            return ["'" + self.take()]
        base = self.name()
        if self.peek() != "[":
            return [base]
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = 1 if low >= high else -1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def skip_statement(self):
        while self.position < len(self.tokens) and self.tokens[self.position][1] != ";":
            self.position += 1
        self.position += 1

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            start = self.position
            offset = self.tokens[start][2]
            try:
                word = self.peek()
                if word == "module":
                    modules += 1
                    if modules > 1:
                        raise CheckError("a second module, the netlist is not flat")
                    self.skip_statement()
                elif word == "endmodule":
                    self.take()
                elif word in DECLARATIONS:
                    self.take()
                    if self.peek() == "[":
                        self.take("[")
                        self.number()
                        self.take(":")
                        self.number()
                        self.take("]")
                    names = [self.name()]
                    while self.peek() == ",":
                        self.take(",")
                        names.append(self.name())
                    self.take(";")
                    if word == "input":
                        self.inputs.update(names)
                elif word == "assign":
                    self.take()
                    left = self.net()
                    self.take("=")
                    right = self.net()
                    self.take(";")
                    if len(left) != len(right):
                        raise CheckError("assignment of unequal widths")
                    for target, source in zip(left, right):
                        self.aliases[target] = source
                else:
                    self.instance(offset)
            except CheckError as error:
                self.errors.append(f"{self.path} line {self.line(offset)}: {error}")
                self.position = start
                self.skip_statement()
        if modules != 1:
            self.errors.append(f"{self.path}: {modules} modules")

    def instance(self, offset):
        cell = self.name()
        if self.peek() == "#":
            raise CheckError(f"parameters on {cell}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.net()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, self.line(offset)))


# clock tracing

def unit_of(name):
    top = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    return UNITS.get(top, "rest"), top


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        for index, (cell, name, pins, line) in enumerate(netlist.instances):
            for pin, bits in pins.items():
                if pin in cells[cell]["outputs"]:
                    for bit in bits:
                        self.drivers[bit].append((index, pin))
        self.results = {}
        self.tree_cells = set()

    def trace(self, net):
        """Returns (root port or None, nearest gate instance or None, fault or None) for a clock net."""
        path = []
        result = None
        while result is None:
            if net is None:
                result = (None, None, "an unconnected or multi-bit clock pin")
                break
            if net in self.results:
                result = self.results[net]
                break
            if net in path:
                result = (None, None, f"loop at net {net}")
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            base = re.sub(r"\[\d+\]$", "", net)
            if net.startswith("'"):
                result = (None, None, f"constant {net[1:]}")
            elif net in self.netlist.aliases:
                net = self.netlist.aliases[net]
            elif base in self.netlist.inputs and not drivers:
                result = (net, None, None)
            elif len(drivers) != 1:
                result = (None, None, f"net {net} has {len(drivers)} drivers")
            else:
                index, pin = drivers[0]
                cell_name, name, pins, line = self.netlist.instances[index]
                cell = self.cells[cell_name]
                if cell["kind"] in ("buffer", "inverter"):
                    self.tree_cells.add(index)
                    net = self.single(pins, cell["input"])
                elif cell["kind"] == "gate" and pin == cell["out"]:
                    root, gate, fault = self.trace(self.single(pins, cell["clock"]))
                    result = (root, index, fault)
                elif cell["kind"] == "tie":
                    result = (None, None, f"constant {cell['value']} from {name}")
                else:
                    result = (None, None, f"net {net} driven by {cell_name} {name}.{pin}")
        for step in path:
            self.results[step] = result
        return result

    @staticmethod
    def single(pins, pin):
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def check(args):
    faults = []
    cells = read_cells(args.liberty)
    netlist = Netlist(args.netlist)
    faults += [f"cannot read {error}" for error in netlist.errors[:10]]
    if len(netlist.errors) > 10:
        faults.append(f"{len(netlist.errors) - 10} more lines that cannot be read")

    unknown = collections.Counter(cell for cell, name, pins, line in netlist.instances if cell not in cells)
    for cell, count in sorted(unknown.items()):
        faults.append(f"{count} instances of {cell}, which no Liberty file describes")
    instances = [instance for instance in netlist.instances if instance[0] in cells]
    for cell, name, pins, line in instances:
        strange = sorted(set(pins) - cells[cell]["pins"])
        if strange:
            faults.append(f"line {line}: {name} connects pins {' '.join(strange)} that {cell} does not have")
        if cells[cell]["kind"] == "unknown clocked":
            faults.append(f"line {line}: {name} is a clocked cell {cell} that is neither flop, latch, gate nor memory")
    netlist.instances = instances
    tracer = Tracer(netlist, cells)

    flops = collections.Counter()
    gated = collections.Counter()
    clock_flops = collections.Counter()
    clock_gated = collections.Counter()
    rest = collections.Counter()
    gate_load = collections.Counter()
    gates = collections.Counter()
    clock_gates = collections.Counter()
    latches = 0
    untraced = []
    foreign = collections.Counter()
    memories = collections.Counter()

    def constant_enable(cell, pins):
        for bit in [bit for pin in cell["enable"] for bit in pins.get(pin, [])]:
            drivers = tracer.drivers.get(bit, [])
            if bit.startswith("'") or (len(drivers) == 1 and cells[instances[drivers[0][0]][0]]["kind"] == "tie"):
                return True
        return False

    constant_enables = {index for index, (cell_name, name, pins, line) in enumerate(instances)
                        if cells[cell_name]["kind"] == "gate" and constant_enable(cells[cell_name], pins)}

    for index, (cell_name, name, pins, line) in enumerate(instances):
        cell = cells[cell_name]
        if cell["kind"] == "gate":
            unit, top = unit_of(name)
            gates[unit] += 1
            root, gate, fault = tracer.trace(Tracer.single(pins, cell["clock"]))
            clock_gates[root or "untraced"] += 1
            if gate is not None:
                gate_load[gate] += 1
        elif cell["kind"] == "memory":
            for pin in sorted(cell["clock_pins"]):
                root, gate, fault = tracer.trace(Tracer.single(pins, pin))
                if root is None and not fault.startswith("constant"):
                    untraced.append(f"{name} ({cell_name}) pin {pin} line {line}: {fault}")
                    continue
                where = f"on {root}" if root else "tied to " + fault.split()[1]
                memories[(pin, where, ", behind a gate" if gate is not None else "")] += 1
        elif cell["kind"] in ("flop", "latch"):
            root, gate, fault = tracer.trace(Tracer.single(pins, cell["clock"]))
            if cell["kind"] == "latch":
                latches += 1
            if root is None:
                untraced.append(f"{name} ({cell_name}) line {line}: {fault}")
                continue
            if root not in args.clocks:
                foreign[root] += 1
            unit, top = unit_of(name)
            if unit == "rest":
                rest[top] += 1
            flops[unit] += 1
            clock_flops[root] += 1
            if gate is not None:
                gate_load[gate] += 1
            if gate is not None and gate not in constant_enables:
                gated[unit] += 1
                clock_gated[root] += 1

    print(f"clock gating of {args.netlist}")
    print(f"{'unit':<12} {'flops':>6} {'gated':>6} {'share':>6} {'gates':>6}")
    for unit in UNIT_ORDER:
        print(f"{unit:<12} {flops[unit]:>6} {gated[unit]:>6} {share(gated[unit], flops[unit]):>6} {gates[unit]:>6}")
    total_flops = sum(flops.values())
    total_gated = sum(gated.values())
    total_gates = sum(gates.values())
    print(f"{'total':<12} {total_flops:>6} {total_gated:>6} {share(total_gated, total_flops):>6} {total_gates:>6}")
    print()
    print(f"{'clock':<12} {'flops':>6} {'gated':>6} {'share':>6} {'gates':>6}")
    for clock in sorted(set(clock_flops) | set(clock_gates)):
        print(f"{clock:<12} {clock_flops[clock]:>6} {clock_gated[clock]:>6} "
              f"{share(clock_gated[clock], clock_flops[clock]):>6} {clock_gates[clock]:>6}")
    print()
    if rest:
        print("rest: " + ", ".join(f"{top} {count}" for top, count in sorted(rest.items())))
    if latches:
        print(f"latches among the flops: {latches}")
    for (pin, where, state), count in sorted(memories.items()):
        print(f"memory clock pins {pin}: {count} {where}{state}")
    tree = collections.Counter(instances[index][0] for index in tracer.tree_cells)
    print("clock tree cells: " + (", ".join(f"{cell} {count}" for cell, count in sorted(tree.items())) or "none"))
    idle = [instances[index][1] for index, instance in enumerate(instances)
            if cells[instance[0]]["kind"] == "gate" and gate_load[index] == 0]
    if idle:
        print(f"gates with nothing behind them: {len(idle)} ({', '.join(idle[:4])})")
    if constant_enables:
        print(f"gates with a constant enable, counted as ungated: {len(constant_enables)}")
    print()

    if total_gates == 0:
        faults.append(f"no clock gates in {args.netlist}")
    if total_flops + len(untraced) == 0:
        faults.append(f"no flops in {args.netlist}")
    for unit in args.gated:
        if flops[unit] == 0:
            faults.append(f"{unit} has no flops")
        elif gated[unit] == 0:
            faults.append(f"{unit} has none of its {flops[unit]} flops behind a clock gate")
    if total_flops and total_gated / total_flops < args.min_share:
        faults.append(f"gated share {total_gated / total_flops:.3f} below {args.min_share}")
    for example in untraced[:5]:
        faults.append(f"clock of {example}")
    if len(untraced) > 5:
        faults.append(f"{len(untraced) - 5} more clock pins that reach neither a port nor a gate")
    for port, count in sorted(foreign.items()):
        faults.append(f"{count} flops clocked from port {port}, which is not among {' '.join(args.clocks)}")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Counts, per unit and per clock, the flops whose clock comes through a clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro libraries")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--gated", nargs="*", default=[], choices=UNIT_ORDER,
                        help="units that must have flops behind a gate")
    parser.add_argument("--min-share", type=float, required=True, help="least gated fraction of all flops")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {fault}")
    print("CLOCK GATING FAIL" if faults else "CLOCK GATING PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
