#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
            "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Def:
    """A DEF file as its lines outside sections and, for each section, its count line and statements."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.header = []
        self.sections = {}
        self.order = []
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        section = None
        statement = []
        for number, line in enumerate(self.lines):
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and line.rstrip().endswith(";"):
                    section = words[0]
                    self.sections[section] = {"count": line.strip(), "statements": [], "start": number}
                    self.order.append(section)
                elif words and not line.startswith("#"):
                    self.header.append(line.strip())
                continue
            if words[:2] == ["END", section]:
                if statement:
                    sys.exit(f"{path}: unfinished statement at the end of {section}")
                self.sections[section]["end"] = number
                section = None
                continue
            statement.append(number)
            if line.rstrip().endswith(";"):
                self.sections[section]["statements"].append((statement[0], statement[-1]))
                statement = []
        if section is not None:
            sys.exit(f"{path}: section {section} has no end")

    def text(self, span):
        return "\n".join(self.lines[span[0]:span[1] + 1])

    def statements(self, section):
        return [self.text(span) for span in self.sections.get(section, {"statements": []})["statements"]]

    def nets(self):
        """Each net of the NETS section by name, with its line span."""
        found = {}
        for span in self.sections["NETS"]["statements"]:
            words = self.lines[span[0]].split()
            found[words[1]] = span
        return found


def split_net(text):
    """A net statement as its words outside the wiring, and the words of its wiring."""
    words = text.replace(";", " ; ").split()
    rest = []
    wiring = []
    inside = False
    for index, word in enumerate(words):
        previous = words[index - 1] if index else ""
        if previous == "+" and word in WIRING:
            inside = True
            rest.pop()
            wiring.append(word)
            continue
        if inside and word == "+":
            inside = False
        if inside and word == ";":
            inside = False
        (wiring if inside else rest).append(word)
    return rest, wiring


def connections(rest):
    """The pins of a net from the words of its statement, as INSTANCE/PIN or PIN/PORT."""
    pins = []
    index = 0
    while index < len(rest):
        if rest[index] == "+":
            break
        if rest[index] == "(" and index + 3 < len(rest) and rest[index + 3] == ")":
            pins.append(f"{rest[index + 1]}/{rest[index + 2]}")
            index += 4
            continue
        index += 1
    return sorted(pins)


def read_lef_layers(path):
    """Routing and cut layers of a technology LEF in order, and each via's layers."""
    layers = {}
    vias = {}
    current = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            # keywords of LEF are not case-sensitive
            words[0] = words[0].upper()
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = ("layer", words[1])
                continue
            if words[0] == "VIA" and current is None and len(words) >= 2:
                current = ("via", words[1])
                vias[words[1]] = []
                continue
            if current and words[0] == "END" and len(words) == 2 and words[1] == current[1]:
                if current[0] == "layer" and kind:
                    layers[current[1]] = kind
                current = None
                kind = None
                continue
            if current and current[0] == "layer" and words[0] == "TYPE":
                kind = words[1]
            if current and current[0] == "via" and words[0] == "LAYER":
                vias[current[1]].append(words[1].rstrip(";"))
    return layers, vias


def def_vias(design):
    """The layers of each via that the DEF defines itself."""
    vias = {}
    for text in design.statements("VIAS"):
        words = text.replace(";", " ").split()
        name = words[1]
        found = []
        for index, word in enumerate(words):
            if words[index - 1] == "+" and word == "LAYERS":
                found.extend(words[index + 1:index + 4])
            if words[index - 1] == "+" and word in ("RECT", "POLYGON"):
                found.append(words[index + 1])
        vias[name] = sorted(set(found))
    return vias


def wire_figures(wiring, routing, vias):
    """Centre-line length in DEF units by routing layer, vias by name, and every layer that the wiring has a shape
    on."""
    lengths = {}
    via_counts = {}
    shapes = set()
    layer = None
    point = None
    index = 0
    while index < len(wiring):
        word = wiring[index]
        if word in WIRING or word == "NEW":
            layer = wiring[index + 1]
            shapes.add(layer)
            point = None
            index += 2
            continue
        if word == "(":
            end = wiring.index(")", index)
            values = wiring[index + 1:end]
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = wiring.index(")", index)
            index = end + 1
            continue
        if word == "VIRTUAL":
            end = wiring.index(")", index)
            values = wiring[index + 2:end]
            point = (int(values[0]), int(values[1]))
            index = end + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word in vias:
            via_counts[word] = via_counts.get(word, 0) + 1
            shapes.update(vias[word])
            other = [name for name in vias[word] if routing.get(name) == "ROUTING" and name != layer]
            if other and layer in vias[word]:
                layer = other[0]
            index += 1
            continue
        index += 1
    return lengths, via_counts, shapes


def read_touched(path):
    touched = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["net"]:
                name = words[1]
                touched[name] = {}
            elif name and words[:1] in (["before"], ["after"]):
                touched[name][words[0]] = sorted(word for word in words[1:] if word != "-")
    if not touched:
        sys.exit(f"{path}: no touched nets")
    return touched


def splice(args):
    edited = Def(args.edited)
    routed = Def(args.routed)
    touched = read_touched(args.touched)
    faults = []

    # the router must leave cells and ports as they are
    for section in ("COMPONENTS", "PINS"):
        if edited.statements(section) != routed.statements(section):
            faults.append(f"{section} of the routed layout differ from the edited one")

    edited_nets = edited.nets()
    routed_nets = routed.nets()
    replaced = {}
    for name in touched:
        if name not in edited_nets or name not in routed_nets:
            faults.append(f"{name}: not a net of both layouts")
            continue
        edited_rest, edited_wiring = split_net(edited.text(edited_nets[name]))
        routed_rest, routed_wiring = split_net(routed.text(routed_nets[name]))
        if edited_wiring:
            faults.append(f"{name}: the edited layout still has wiring")
        if edited_rest != routed_rest:
            faults.append(f"{name}: pins or properties differ between the edited and the routed layout")
        if not routed_wiring and len(connections(routed_rest)) > 1:
            faults.append(f"{name}: not routed")
        replaced[edited_nets[name][0]] = (edited_nets[name][1], routed.text(routed_nets[name]))
        print(f"{name}: {len(connections(routed_rest))} pins, {routed_wiring.count('NEW') + 1} wire and via paths")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)

    out = [f"# written by flow/eco_wires.py splice from {args.edited} and {args.routed}"]
    number = 0
    while number < len(edited.lines):
        if number in replaced:
            last, text = replaced[number]
            out.append(text)
            number = last + 1
            continue
        out.append(edited.lines[number])
        number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"wrote {args.out}: {len(replaced)} touched nets with the routed wiring")


def held(args):
    start = Def(args.start)
    final = Def(args.final)
    touched = read_touched(args.touched)
    routing, vias = read_lef_layers(args.lef)
    faults = []
    passes = []

    if start.header == final.header:
        passes.append(f"design, die, rows and tracks: {len(start.header)} lines equal")
    else:
        faults.append("design, die, rows or tracks differ")

    for section in sorted(set(start.order) | set(final.order)):
        if section == "NETS":
            continue
        old = start.statements(section)
        new = final.statements(section)
        if section == "GROUPS":
            # the writer orders a group's members as it read them, so they are compared as sets
            old = sorted(" ".join(sorted(text.replace(";", " ").split())) for text in old)
            new = sorted(" ".join(sorted(text.replace(";", " ").split())) for text in new)
        if section not in start.sections or section not in final.sections:
            faults.append(f"{section}: in one layout only")
        elif old != new or start.sections[section]["count"] != final.sections[section]["count"]:
            changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
            faults.append(f"{section}: {changed} statements differ from the start")
        else:
            passes.append(f"{section}: {len(old)} statements equal")

    start_nets = start.nets()
    final_nets = final.nets()
    missing = sorted(set(start_nets) - set(final_nets) - set(touched))
    added = sorted(set(final_nets) - set(start_nets) - set(touched))
    for name in missing:
        faults.append(f"net {name}: missing from the final layout")
    for name in added:
        faults.append(f"net {name}: new in the final layout and not touched")
    count = len(start_nets) + sum(1 for name in touched if name not in start_nets)
    if final.sections["NETS"]["count"] != f"NETS {count} ;":
        faults.append(f"NETS: count line '{final.sections['NETS']['count']}', expected {count}")

    kept = 0
    for name, span in start_nets.items():
        if name in touched or name not in final_nets:
            continue
        old = start.text(span).split()
        new = final.text(final_nets[name]).split()
        if old == new:
            kept += 1
            continue
        old_rest, old_wiring = split_net(start.text(span))
        new_rest, new_wiring = split_net(final.text(final_nets[name]))
        if old_rest != new_rest:
            faults.append(f"net {name}: pins or properties differ from the start")
        if old_wiring != new_wiring:
            faults.append(f"net {name}: wiring differs from the start")
    if kept == len(start_nets) - len([name for name in touched if name in start_nets]):
        passes.append(f"NETS: {kept} untouched nets with the same pins and wiring")

    # touched nets: pins as recorded by the edit, and no shape on the frozen layers before or after
    frozen = set(args.frozen_layers)
    earlier = len(faults)
    for name, record in touched.items():
        for label, design, nets in (("start", start, start_nets), ("final", final, final_nets)):
            if name not in nets:
                if label == "final" or record.get("before"):
                    faults.append(f"net {name}: missing from the {label} layout")
                continue
            rest, wiring = split_net(design.text(nets[name]))
            pins = connections(rest)
            expected = record.get("before" if label == "start" else "after", [])
            if pins != expected:
                faults.append(f"net {name}: pins in the {label} layout differ from the edit's record")
            _, _, shapes = wire_figures(wiring, routing, {**vias, **def_vias(design)})
            if shapes & frozen:
                faults.append(f"net {name}: shapes on {' '.join(sorted(shapes & frozen))} in the {label} layout")
    if len(faults) == earlier:
        passes.append(f"touched nets: {len(touched)}, with the recorded pins, none on {' '.join(args.frozen_layers)}")

    print("held wires, written by flow/eco_wires.py")
    print(f"start  {args.start}")
    print(f"final  {args.final}")
    for line in passes:
        print(f"PASS  {line}")
    for line in faults[:args.most]:
        print(f"FAIL  {line}")
    if len(faults) > args.most:
        print(f"FAIL  {len(faults) - args.most} more faults")
    print(f"held check: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


def lengths(args):
    start = Def(args.start)
    final = Def(args.final)
    touched = read_touched(args.touched)
    routing, vias = read_lef_layers(args.lef)
    units = next(int(line.split()[3]) for line in start.header if line.startswith("UNITS DISTANCE MICRONS"))
    layers = [name for name, kind in routing.items() if kind in ("ROUTING", "CUT")]
    rows = []
    totals = {}
    for name in touched:
        figures = {}
        for label, design in (("before", start), ("after", final)):
            nets = design.nets()
            known = {**vias, **def_vias(design)}
            figures[label] = {}
            if name not in nets:
                continue
            _, wiring = split_net(design.text(nets[name]))
            wire, via_counts, _ = wire_figures(wiring, routing, known)
            for layer, length in wire.items():
                figures[label][layer] = length / units
            for via, count in via_counts.items():
                for layer in sorted(set(known[via])):
                    if routing.get(layer) == "CUT":
                        figures[label][layer] = figures[label].get(layer, 0) + count
        for layer in layers:
            before = figures["before"].get(layer, 0)
            after = figures["after"].get(layer, 0)
            if before or after:
                rows.append((name, layer, before, after))
                total = totals.setdefault(layer, [0, 0])
                total[0] += before
                total[1] += after
    for layer in layers:
        if layer in totals:
            rows.append(("all touched", layer, *totals[layer]))

    def value(layer, figure):
        return f"{figure:.2f}" if routing[layer] == "ROUTING" else str(figure)

    table = [("net", "layer", "before", "after")]
    table += [(name, layer, value(layer, before), value(layer, after)) for name, layer, before, after in rows]
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    with open(args.out, "w") as handle:
        handle.write("# wire of the touched nets by layer, written by flow/eco_wires.py\n")
        handle.write(f"# before: {args.start}, after: {args.final}\n")
        handle.write("# metal layers: centre-line length in um; cut layers: vias\n")
        for row in table:
            handle.write("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                                   for column, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n")
    print(open(args.out).read(), end="")


def main():
    parser = argparse.ArgumentParser(description="Wiring of a metal-only change between DEF layouts.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="puts the touched nets' routed wiring into the edited layout")
    command.add_argument("--edited", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("held", help="checks that only the touched nets differ from the start")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--lef", required=True, help="the technology LEF, for the layers of each via")
    command.add_argument("--frozen-layers", nargs="+", default=["Via4", "Metal5", "TopVia1", "TopMetal1"])
    command.add_argument("--most", type=int, default=20, help="most faults to list")

    command = commands.add_parser("lengths", help="tabulates the touched nets' wire by layer before and after")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    {"splice": splice, "held": held, "lengths": lengths}[args.command](args)


if __name__ == "__main__":
    main()
