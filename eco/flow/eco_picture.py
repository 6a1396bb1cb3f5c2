import re

import pya


def read(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return text, units


def nets(text):
    """Each regular net's entry in the NETS section, by name."""
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for entry in section.split(";\n")[1:]:
        header = re.match(r"\s*- (\S+)", entry)
        if header:
            entries[header.group(1)] = entry.rstrip(" ;\n")
    return entries


def segments(entry, units):
    """Wire segments of a net entry as (layer, x1, y1, x2, y2) in um; vias and patches are left out."""
    found = []
    routing = re.split(r"\+ ROUTED", entry, maxsplit=1)
    if len(routing) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routing[1]):
        layer = re.match(r"\s*(\S+)", statement)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                found.append((layer.group(1), previous[0] / units, previous[1] / units, current[0] / units,
                              current[1] / units))
            previous = current
    return found


def components(text, units):
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", block, re.M):
        found[name] = (master, int(x) / units, int(y) / units)
    return found


design_text, units = read(design)
start_text, _ = read(start)
after = nets(design_text)
before = nets(start_text)
changed = sorted(name for name in after if before.get(name) != after[name])
if not changed:
    raise SystemExit("eco_picture: no net of the design differs from the start")

# the changed nets' wires before and after, and the cells on them
old_wires = [segment for name in changed if name in before for segment in segments(before[name], units)]
new_wires = [segment for name in changed for segment in segments(after[name], units)]
placed = components(design_text, units)
cells = set()
for name in changed:
    cells.update(re.findall(r"\( (\S+) \S+ \)", after[name].split("+ ROUTED")[0]))
    if name in before:
        cells.update(re.findall(r"\( (\S+) \S+ \)", before[name].split("+ ROUTED")[0]))
cells.discard("PIN")

xs = [value for _, x1, _, x2, _ in new_wires + old_wires for value in (x1, x2)]
ys = [value for _, _, y1, _, y2 in new_wires + old_wires for value in (y1, y2)]
window = pya.DBox(min(xs) - 15, min(ys) - 15, max(xs) + 15, max(ys) + 15)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(design, options, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(window)
markers = []


def mark(shape, color, width, filled=False):
    marker = pya.Marker(view)
    marker.set(shape)
    marker.color = color
    marker.frame_color = color
    marker.line_width = width
    marker.dither_pattern = 0 if filled else 1
    markers.append(marker)


# the changed nets' cells in black, their old wires in blue and their new wires in red
sizes = {}
for lef in lefs.split():
    for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
        sizes[name] = (float(size_x), float(size_y))
for name in cells:
    master, x, y = placed[name]
    mark(pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1]), 0x000000, 2)
for _, x1, y1, x2, y2 in old_wires:
    mark(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 0.3), 0x2060d0, 1, True)
for _, x1, y1, x2, y2 in new_wires:
    mark(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 0.3), 0xd00000, 1, True)
width = int(width)
view.save_image(out, width, int(width * window.height() / window.width()))
print(f"{out}: {len(changed)} changed nets ({' '.join(changed)}), {len(old_wires)} old and {len(new_wires)} new "
      f"segments, {len(cells)} cells on them, window {window}")
