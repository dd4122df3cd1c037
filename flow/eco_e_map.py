import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# picture of ECO E on a routed layout: the die, the spare groups, each scan
# output's gate with its output buffer and test_mode node, and the nets
# that join them to the chain ends and the ports
parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("picture")
parser.add_argument("--used", help="spares that the change connected")
parser.add_argument("--new", help="pattern of the change's new cells")
arguments = parser.parse_args()


def read_def(path):
    places, nets, pins, die = {}, {}, {}, []
    section, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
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
        if statement[0] == "-" and section in ("COMPONENTS", "PINS"):
            for key in ("PLACED", "FIXED"):
                if key in statement:
                    at = statement.index(key)
                    target = places if section == "COMPONENTS" else pins
                    target[statement[1]] = (int(statement[at + 2]), int(statement[at + 3]))
        elif section == "NETS" and statement[0] == "-":
            members = [(statement[i + 1], statement[i + 2]) for i in range(2, len(statement) - 2) if statement[i] == "("]
            nets[statement[1]] = members
        statement = []
    return places, nets, pins, die


places, nets, pins, die = read_def(arguments.layout)
if not die or not places:
    raise SystemExit(f"{arguments.layout}: no die or no components")
changed = set()
if arguments.used:
    changed |= {line.split()[0] for line in Path(arguments.used).read_text().splitlines() if line.strip()}
if arguments.new:
    changed |= {name for name in places if re.fullmatch(arguments.new, name)}
if not changed or changed - set(places):
    raise SystemExit(f"changed cells not placed: {sorted(changed - set(places))}, {len(changed)} named")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
names = ["die", "spare", "net", "changed"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
top.shapes(layers["die"]).insert(db.Polygon([db.Point(x, y) for x, y in die]))
mark = 12000
for name, (x, y) in places.items():
    if re.match(r"spare_g\d+_[a-z]+\d+$", name) and name not in changed and "_tie" not in name:
        top.shapes(layers["spare"]).insert(db.Box(x - mark // 3, y - mark // 3, x + mark // 3, y + mark // 3))
for name in changed:
    x, y = places[name]
    top.shapes(layers["changed"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

# each net of a changed cell, as a star from its first pin
for members in nets.values():
    if not changed & {name for name, _ in members}:
        continue
    points = [places[name] if name in places else pins[pin] for name, pin in members if name in places or name == "PIN"]
    for x, y in points[1:]:
        top.shapes(layers["net"]).insert(db.Path([db.Point(*points[0]), db.Point(x, y)], 2500))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("map").cell_index(), index)
colors = {"die": 0x808080, "spare": 0x606060, "net": 0x30a0ff, "changed": 0xff3030}
for number, name in enumerate(names, 1):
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
view.save_image(arguments.picture, 640, 440)
print(f"{arguments.picture}: {len(changed)} cells of the change")
