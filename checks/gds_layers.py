import argparse
import os
import re
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db


# layer names from the kit's layer properties
def read_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        found = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if found and properties.findtext("name"):
            names.setdefault((int(found[1]), int(found[2])), properties.findtext("name"))
    if not names:
        raise RuntimeError(f"no layers in {path}")
    return names


def shape_key(shape):
    if shape.is_box():
        return str(shape.box)
    if shape.is_path():
        return str(shape.path)
    if shape.is_text():
        return str(shape.text)
    return str(shape.polygon)


class Layout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.layers = {index: (self.layout.get_info(index).layer, self.layout.get_info(index).datatype)
                       for index in self.layout.layer_indexes()}
        self.signatures = {}
        self.counts = {}

    def cell(self, name):
        return self.layout.cell(name)

    def shapes(self, cell):
        found = {}
        for index, layer in self.layers.items():
            keys = Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                found[layer] = keys
        return found

    def instances(self, cell):
        return Counter((inst.cell.name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
                       for inst in cell.each_inst())

    def signature(self, cell):
        if cell.cell_index() not in self.signatures:
            shapes = self.shapes(cell)
            content = tuple(sorted((layer, tuple(sorted(keys.items()))) for layer, keys in shapes.items()))
            self.signatures[cell.cell_index()] = hash((content, tuple(sorted(self.instances(cell).items()))))
        return self.signatures[cell.cell_index()]

    # shapes of a cell and all below it, by layer
    def count(self, cell):
        if cell.cell_index() not in self.counts:
            total = Counter({layer: cell.shapes(index).size() for index, layer in self.layers.items()})
            for inst in cell.each_inst():
                for layer, number in self.count(inst.cell).items():
                    total[layer] += number * inst.size()
            self.counts[cell.cell_index()] = +total
        return self.counts[cell.cell_index()]


def compare(first, second, name, differences, moved):
    cells = (first.cell(name), second.cell(name))
    shapes = (first.shapes(cells[0]), second.shapes(cells[1]))
    for layer in set(shapes[0]) | set(shapes[1]):
        only = (shapes[0].get(layer, Counter()) - shapes[1].get(layer, Counter()),
                shapes[1].get(layer, Counter()) - shapes[0].get(layer, Counter()))
        for side in (0, 1):
            differences[layer][side] += sum(only[side].values())

    # An instance of a via counts on the via's layers. Any other instance that
    # differs is a cell moved, turned or swapped.
    instances = (first.instances(cells[0]), second.instances(cells[1]))
    for side, layout in ((0, first), (1, second)):
        for key, number in (instances[side] - instances[1 - side]).items():
            for layer, shapes in layout.count(layout.cell(key[0])).items():
                differences[layer][side] += shapes * number
            if not key[0].startswith("VIA_"):
                moved.append(f"{key[0]} at {key[1]} is only in the {('first', 'second')[side]} layout, in {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after it")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ, by name (Metal1), name and purpose (Metal1.pin) or number (8/0)")
    args = parser.parse_args()
    start = time.time()
    try:
        names = read_names()
        first, second = Layout(args.first), Layout(args.second)
        tops = (first.layout.top_cell().name, second.layout.top_cell().name)
        if tops[0] != tops[1] or first.layout.dbu != second.layout.dbu:
            print(f"GDS LAYERS FAIL: top cells {tops[0]} and {tops[1]}, units {first.layout.dbu} and {second.layout.dbu}")
            return 1

        # every cell of either layout, the top included
        differences = {layer: [0, 0] for layer in set(first.layers.values()) | set(second.layers.values())}
        moved = []
        cells = ({cell.name for cell in first.layout.each_cell()}, {cell.name for cell in second.layout.each_cell()})
        for name in sorted(cells[0] & cells[1]):
            if name == tops[0] or first.signature(first.cell(name)) != second.signature(second.cell(name)):
                if name != tops[0]:
                    print(f"cell {name} differs")
                compare(first, second, name, differences, moved)
        alone = sorted(name for name in cells[0] ^ cells[1] if not name.startswith("VIA_"))
    except Exception as error:
        print(f"GDS LAYERS FAIL: could not run: {type(error).__name__}: {error}")
        return 1

    # differing layers against the allowed ones
    print(f"{'layer':<8} {'name':<20} {'only first':>10} {'only second':>11}")
    refused = []
    for layer, (only_first, only_second) in sorted(differences.items()):
        if not only_first and not only_second:
            continue
        name = names.get(layer, "unnamed")
        number = f"{layer[0]}/{layer[1]}"
        allowed = {number, name, name.split(".")[0]} & set(args.allow)
        print(f"{number:<8} {name:<20} {only_first:>10} {only_second:>11}{'' if allowed else '  not allowed'}")
        if not allowed:
            refused.append(name if name != "unnamed" else number)
    for name in refused:
        print(f"fail: {name} differs")
    for message in moved[:20]:
        print(f"fail: {message}")
    if len(moved) > 20:
        print(f"fail: {len(moved) - 20} more cell instances differ")
    for name in alone:
        print(f"fail: cell {name} is in one layout only")
    print(f"compared in {time.time() - start:.1f} s")
    differing = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer, pair in sorted(differences.items()) if any(pair)]
    if refused or moved or alone:
        print(f"GDS LAYERS FAIL: not allowed to differ: {', '.join(refused) or 'none'}, "
              f"cell instances differing: {len(moved)}, cells in one layout only: {len(alone)}")
        return 1
    print(f"GDS LAYERS PASS: differing layers all allowed: {', '.join(differing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
