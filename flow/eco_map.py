import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# picture of a change on a routed layout: the die, every spare group, the
# spares used, the new cells and the pins that each of their nets joins
def read_def(path):
    places, nets, die = {}, {}, []
    section, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if not words[-1].endswith(";"):
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            for key in ("PLACED", "FIXED"):
                if key in statement:
                    at = statement.index(key)
                    places[statement[1]] = (int(statement[at + 2]), int(statement[at + 3]))
        elif section == "NETS" and statement[0] == "-":
            nets[statement[1]] = [statement[i + 1] for i in range(2, len(statement) - 1) if statement[i] == "("]
        statement = []
    return places, nets, die


layout_def, used_list, picture = sys.argv[1:4]
metal_only = sys.argv[4:] == ["--metal-only"]
places, nets, die = read_def(layout_def)
if not die or not places:
    sys.exit(f"{layout_def}: no die or no components")
used = {line.split()[0] for line in Path(used_list).read_text().splitlines() if line.strip()}
new = {name for name in places if name.endswith("_cell") and "round_truncated" in name}
missing = used - set(places)
if missing or bool(new) == metal_only:
    sys.exit(f"spares not placed: {sorted(missing)}; new cells found: {len(new)}, metal only: {metal_only}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "spare", "net", "used", "new"], 1)}
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
top.shapes(layers["die"]).insert(db.Polygon([db.Point(x, y) for x, y in die]))
mark = 12000
for name, (x, y) in places.items():
    if re.match(r"spare_g\d+_[a-z]+\d+$", name) and name not in used and "_tie" not in name:
        top.shapes(layers["spare"]).insert(db.Box(x - mark // 3, y - mark // 3, x + mark // 3, y + mark // 3))
for name in used:
    x, y = places[name]
    top.shapes(layers["used"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
for name in new:
    x, y = places[name]
    top.shapes(layers["new"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

# each net of a changed cell, as a star from its first pin
changed = used | new
for pins in nets.values():
    members = [places[name] for name in pins if name in places]
    if len(members) < 2 or not changed & set(pins):
        continue
    x0, y0 = members[0]
    for x, y in members[1:]:
        top.shapes(layers["net"]).insert(db.Path([db.Point(x0, y0), db.Point(x, y)], 2500))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("map").cell_index(), index)
colors = {"die": 0x808080, "spare": 0x606060, "net": 0x30a0ff, "used": 0x20d020, "new": 0xff3030}
for name, number in zip(["die", "spare", "net", "used", "new"], range(1, 6)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 640, 440)
print(f"{picture}: {len(used)} spares used, {len(new)} new cells")
