import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--change", choices=("metal", "poly", "move"), required=True)
args = parser.parse_args()
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()

# a Metal2 box in the top cell, which the metal layers may take
if args.change == "metal":
    box = top.bbox()
    top.shapes(layout.layer(10, 0)).insert(db.Box(box.left, box.bottom, box.left + 2000, box.bottom + 200))
    done = f"added a Metal2 box at the lower left corner of {top.name}"

# widens the first GatPoly shape of sg13g2_inv_1 by one unit
if args.change == "poly":
    cell = layout.cell("sg13g2_inv_1")
    shape = next(cell.shapes(layout.layer(5, 0)).each())
    shape.polygon = shape.polygon.sized(1)
    done = "widened a GatPoly shape of sg13g2_inv_1"

# moves the first standard cell of the top cell one site to the right
if args.change == "move":
    inst = next(inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_") and "fill" not in inst.cell.name)
    inst.transform(db.Trans(480, 0))
    done = f"moved {inst.cell.name} to {inst.trans}"

layout.write(args.target)
print(f"{done}, written to {args.target}")
