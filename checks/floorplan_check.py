#!/usr/bin/env python3

import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from settings import read_settings  # noqa: E402

ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# cells that a scan, scan-enable or clock net passes through: buffers, inverters and delay cells
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = map(int, match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.tracks = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)((?: \+ [^;]*)?) ;", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "orient": place.group(3) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for block in re.split(r"\n\s+- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            if re.search(r"\+ USE (POWER|GROUND)", block) or "+ SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if not layer or not place:
                self.pins[name] = None
                continue
            x, y = int(place.group(1)), int(place.group(2))
            shape = [int(value) for value in layer.groups()[1:]]
            self.pins[name] = {
                "layer": layer.group(1),
                "box": [(x + shape[0]) / self.units, (y + shape[1]) / self.units,
                        (x + shape[2]) / self.units, (y + shape[3]) / self.units],
            }
        self.nets = {}
        for block in re.split(r"\n\s+- ", "\n" + self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            connections = re.split(r"\s\+ ", block, maxsplit=1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        self.regions = {}
        for match in re.finditer(r"^\s+- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*);", self.section(text, "REGIONS"), re.M):
            name, *box, rest = match.groups()
            self.regions[name] = ([int(value) / self.units for value in box], rest)
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD|NEW) (\S+) ", self.section(text, "SPECIALNETS")))
        self.special_layers |= set(re.findall(r"\n\s+NEW (\S+) ", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def connect(self):
        """The net of every instance pin and of every port."""
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self.port_net = {pin: net for (instance, pin), net in self.pin_net.items() if instance == "PIN"}

    def through_buffers(self, net):
        """The nets that a net reaches through buffers, inverter pairs and delay cells, with itself."""
        reached = [net]
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in self.nets.get(current, []):
                if instance == "PIN" or pin != "A" or not REPEATER.match(self.components[instance]["master"]):
                    continue
                output = self.pin_net.get((instance, "X")) or self.pin_net.get((instance, "Y"))
                if output and output not in reached:
                    reached.append(output)
                    frontier.append(output)
        return reached

    def scan_chains(self, flops, count):
        """Each chain from scan_in[i] as its flops in order and whether it reaches scan_out[i]. A chain stops at a
        fork, or at a flop that an earlier chain holds."""
        chained = set()
        chains = []
        for chain in range(count):
            net = self.port_net.get(f"scan_in[{chain}]")
            members = []
            reaches = False
            while net is not None:
                nets = self.through_buffers(net)
                following = [instance for current in nets for instance, pin in self.nets.get(current, [])
                             if pin == "SCD" and instance in flops]
                reaches = any(("PIN", f"scan_out[{chain}]") in self.nets.get(current, []) for current in nets)
                if len(following) != 1 or following[0] in chained:
                    break
                chained.add(following[0])
                members.append(following[0])
                net = self.pin_net.get((following[0], "Q"))
            chains.append((members, reaches))
        return chains


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", pathlib.Path(path).read_text(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def pin_order(path):
    return [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="the placed layout")
    parser.add_argument("--floorplan", required=True, help="the layout at the floorplan, after the scan swap")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--pins", type=pathlib.Path, required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    placed = Def(args.placed)
    floorplan = Def(args.floorplan)
    sizes = lef_sizes(args.lef)
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # outline
    llx, lly, urx, ury = placed.die
    aspect = (urx - llx) / (ury - lly)
    check(abs(aspect - float(settings["die_aspect"])) <= 0.01, f"die aspect {aspect:.4f}, planned {settings['die_aspect']}")
    core = [min(row[0] for row in placed.rows), min(row[1] for row in placed.rows),
            max(row[2] for row in placed.rows), max(row[1] for row in placed.rows) + 3.78]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({part["master"] for part in floorplan.components.values() if part["master"] not in sizes})
    check(not unknown, f"every cell has a LEF size{': not ' + ' '.join(unknown) if unknown else ''}")
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
               for part in floorplan.components.values() if part["master"] in sizes)
    utilization = used / core_area
    target = float(settings["kept_outline_utilization"])
    derived = float(settings["core_utilization"])
    check(abs(utilization - target) <= 0.01 and utilization <= derived,
          f"utilization at the floorplan {utilization:.2%}, planned {target:.2%} in the outline derived at {derived:.0%}")

    # macro column
    master = settings["macro_master"]
    macros = sorted(((name, part) for name, part in placed.components.items() if part["master"] == master),
                    key=lambda item: -item[1]["at"][1])
    check(len(macros) == 2 * int(settings["macro_pairs"]), f"{len(macros)} macros of {master}")
    width, height = sizes[master]
    banks = []
    for name, part in macros:
        match = re.search(r"bank[^0-9]*(\d+)", name)
        banks.append(int(match.group(1)) if match else -1)
    check(banks == sorted(banks), f"banks from north to south: {banks}")
    inside = all(core[0] <= part["at"][0] and part["at"][0] + width <= core[2] and
                 core[1] <= part["at"][1] and part["at"][1] + height <= core[3] for _, part in macros)
    check(inside, "the column lies inside the core")
    orientations = [ORIENTATION.get(part["orient"], part["orient"]) for _, part in macros]
    check(orientations == ["R0", "MX"] * (len(macros) // 2), f"orientations north to south: {' '.join(orientations)}")
    top = max(part["at"][1] + height for _, part in macros)
    bottom = min(part["at"][1] for _, part in macros)
    rows_north = len({row[1] for row in placed.rows if row[1] >= top})
    rows_south = len({row[1] for row in placed.rows if row[1] + 3.78 <= bottom})
    least = int(settings["edge_min_rows"])
    check(rows_north >= least and rows_south >= least, f"{rows_north} rows north and {rows_south} rows south of the column, at least {least}")

    # keep-outs: halos, no row under a macro or its halo, a fence on each channel
    planned = {"R0": [float(settings[key]) for key in ("halo_side", "halo_pin", "halo_side", "halo_back")],
               "MX": [float(settings[key]) for key in ("halo_side", "halo_back", "halo_side", "halo_pin")]}
    halos_ok = all(part["halo"] and all(abs(a - b) < 1e-3 for a, b in
                                        zip(part["halo"], planned.get(ORIENTATION.get(part["orient"]), [])))
                   for _, part in macros)
    check(halos_ok, "every macro has its planned halo")
    blocked = []
    for name, part in macros:
        halo = part["halo"] or [0, 0, 0, 0]
        box = [part["at"][0] - halo[0], part["at"][1] - halo[1], part["at"][0] + width + halo[2], part["at"][1] + height + halo[3]]
        for row in placed.rows:
            if row[0] < box[2] - 1e-6 and row[2] > box[0] + 1e-6 and row[1] < box[3] - 1e-6 and row[1] + 3.78 > box[1] + 1e-6:
                blocked.append(name)
                break
    check(not blocked, f"no row under a macro or its halo{': ' + ' '.join(blocked) if blocked else ''}")
    channels = {name: box for name, (box, rest) in placed.regions.items()
                if name.startswith("channel_") and "FENCE" in rest}
    check(len(channels) == int(settings["macro_pairs"]), f"{len(channels)} channel fences")

    # pins on their planned edges, west and east in the committed order from north to south
    west = pin_order(args.pins / "west.txt")
    east = pin_order(args.pins / "east.txt")
    planned_edge = {name: "west" for name in west}
    planned_edge.update({name: "east" for name in east})
    for edge, keys in (("north", ("north_middle_pins", "north_east_pins")), ("south", ("south_west_pins", "south_east_pins"))):
        for key in keys:
            for pattern in settings[key]:
                for name in placed.pins:
                    if fnmatch.fnmatchcase(name, pattern):
                        planned_edge.setdefault(name, edge)
    unplanned = sorted(set(placed.pins) - set(planned_edge))
    check(not unplanned, f"every port has a planned edge{': not ' + ' '.join(unplanned[:5]) if unplanned else ''}")
    missing = sorted(set(planned_edge) - set(placed.pins))
    check(not missing, f"every planned pin is a port{': not ' + ' '.join(missing[:5]) if missing else ''}")
    wrong = []
    for name, pin in placed.pins.items():
        if pin is None:
            wrong.append(f"{name} (unplaced)")
            continue
        box = pin["box"]
        edges = {"west": box[0] <= llx, "east": box[2] >= urx, "south": box[1] <= lly, "north": box[3] >= ury}
        if name in planned_edge and not edges[planned_edge[name]]:
            found = [edge for edge, on in edges.items() if on]
            wrong.append(f"{name} on {found[0] if found else 'no edge'}, planned {planned_edge[name]}")
        if pin["layer"] not in LAYERS[:6]:
            wrong.append(f"{name} on {pin['layer']}")
    check(not wrong, f"every port on its planned edge{': ' + '; '.join(wrong[:5]) if wrong else ''}")
    for edge, order in (("west", west), ("east", east)):
        heights = [placed.pins[name]["box"][1] for name in order if placed.pins.get(name)]
        check(heights == sorted(heights, reverse=True), f"{edge} pins in the committed order from north to south")

    # scan chains, stitched from scan_in[i] to scan_out[i]
    scan_masters = settings["scan_twins"][1::2]
    flops = {name for name, part in placed.components.items() if part["master"] in scan_masters}
    placed.connect()
    chains = int(settings["scan_chains"])
    apb_chain = int(settings["scan_apb_chain"])
    traced = placed.scan_chains(flops, chains)
    for chain, (members, reaches) in enumerate(traced):
        end = members[-1] if members else None
        never_last = end is not None and any(fnmatch.fnmatchcase(end.replace("\\", ""), pattern) for pattern in settings["scan_never_last"])
        check(members and reaches and not never_last,
              f"chain {chain}: {len(members)} flops from scan_in to scan_out, last {end}")
    lengths = [len(members) for members, _ in traced]
    check(sum(lengths) == len(flops), f"{sum(lengths)} of {len(flops)} scan flops in a chain")
    core_lengths = [length for chain, length in enumerate(lengths) if chain != apb_chain]
    check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains of {min(core_lengths or [0])} to {max(core_lengths or [0])} flops")

    # scan enable reaches every flop through buffers and hold delay cells, at most eight loads a net
    tree = set(placed.through_buffers(placed.port_net.get("scan_en")))
    widest = max(len([1 for instance, pin in placed.nets.get(net, []) if instance != "PIN" and pin not in ("X", "Y")])
                 for net in tree)
    enabled = sum(1 for flop in flops if placed.pin_net.get((flop, "SCE")) in tree)
    check(enabled == len(flops), f"scan enable reaches {enabled} of {len(flops)} scan flops")
    check(widest <= 8, f"scan enable tree: at most {widest} loads on a net")

    # routing layers
    bottom_layer, top_layer = settings["routing_layer_bottom"], settings["routing_layer_top"]
    check((bottom_layer, top_layer) == ("Metal1", "TopMetal1"), f"routing layers {bottom_layer} to {top_layer}")
    allowed = LAYERS[LAYERS.index(bottom_layer):LAYERS.index(top_layer) + 1]
    check(placed.tracks == set(allowed), f"tracks on {' '.join(sorted(placed.tracks))}")
    check("TopMetal2" not in placed.special_layers, "no supply wire on TopMetal2")

    print(f"floorplan check: {'FAIL' if failures else 'pass'}, {len(failures)} of the checks above failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
