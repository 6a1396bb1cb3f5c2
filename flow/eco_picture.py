import re

import pya


# placed components of a DEF by name: master and lower-left corner in um
def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", block, re.M):
        found[name] = (master, int(x) / units, int(y) / units)
    return found


options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = False
view.zoom_fit()
top = view.active_cellview().cell
markers = []


def mark(box, color, filled):
    marker = pya.Marker(view)
    marker.set(box)
    marker.color = color
    marker.frame_color = color
    marker.line_width = 2
    marker.dither_pattern = 0 if filled else 1
    markers.append(marker)


# die and macros as frames, cells that the start does not have as red squares of 12 um
mark(top.dbbox(), 0x000000, False)
sizes = {}
for lef in lefs.split():
    for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
        sizes[name] = (float(size_x), float(size_y))
before = components(start)
after = components(design)
for master, x, y in after.values():
    if master.startswith("RM_IHPSG13"):
        size_x, size_y = sizes[master]
        mark(pya.DBox(x, y, x + size_x, y + size_y), 0x808080, False)
added = [part for name, part in after.items() if name not in before and not part[0].startswith("sg13g2_fill")]
for master, x, y in added:
    mark(pya.DBox(x - 6, y - 6, x + 6, y + 6), 0xd00000, True)
width = int(width)
view.save_image(out, width, int(width * top.dbbox().height() / top.dbbox().width()))
print(f"{out}: {len(added)} added cells marked")
