import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from grid_unchanged import MACRO, read_grid

POINT = re.compile(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)")
ROTATED = {"E", "W", "FE", "FW"}


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# Each strap segment of the supply nets, as (net, layer, direction, width)
# with its center line, its span along the line and the origin it is
# measured from.
def read_straps(path, margins, macro_grid, lef_paths):
    head, shapes, _ = read_grid(path)
    units = int(head[0].split()[3])
    die = [int(number) for number in re.findall(r"-?\d+", head[1])]
    core = (min(die[0::2]) + round(margins[0] * units), min(die[1::2]) + round(margins[1] * units))

    # memory footprints
    # The macro grid is measured from the lower edge of the memory it lies
    # over, which needs the footprint from the memory's LEF because the DEF
    # gives only the lower-left corner.
    sizes = read_sizes(lef_paths)
    memories = []
    for match in MACRO.finditer(open(path).read()):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise RuntimeError(f"no LEF SIZE for {master}, give its LEF with --lef")
        width, height = (round(size * units) for size in sizes[master])
        if orient in ROTATED:
            width, height = height, width
        memories.append((name.replace("\\", ""), int(x), int(y), int(x) + width, int(y) + height))

    straps = []
    for (net, layer, shape), number in shapes.items():
        words = shape.split()
        if net not in ("VDD", "VSS") or words[1] == "0" or "+ SHAPE STRIPE" not in shape:
            continue
        points = [(int(x), int(y)) for x, y in POINT.findall(shape)]
        rest = POINT.sub("", shape.split("+ SHAPE STRIPE", 1)[1]).split()
        if len(points) < 2 or rest or not shape.startswith(f"{layer} {words[1]} + SHAPE STRIPE"):
            raise RuntimeError(f"{path}: strap of {net} not understood: {shape[:80]}")
        width = microns(int(words[1]), units)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1:
                direction, line, span = "horizontal", y0, (min(x0, x1), max(x0, x1))
            elif x0 == x1 and y0 != y1:
                direction, line, span = "vertical", x0, (min(y0, y1), max(y0, y1))
            else:
                raise RuntimeError(f"{path}: strap of {net} is not a straight segment: {shape[:80]}")
            origin, over = core[direction == "horizontal"], "core"
            if (layer, width) == macro_grid:
                middle = (span[0] + span[1]) // 2
                middle = (middle, line) if direction == "horizontal" else (line, middle)
                memory = next((memory for memory in memories
                               if memory[1] <= middle[0] <= memory[3] and memory[2] <= middle[1] <= memory[4]), None)
                if not memory:
                    raise RuntimeError(f"{net} {layer} strap at {microns(line, units)} um lies over no memory")
                origin, over = memory[1 + (direction == "horizontal")], memory[0]
            straps += [((net, layer, direction, width), line, span, origin, over)] * number
    if not straps:
        raise RuntimeError(f"{path} has no VDD or VSS straps")
    return straps, units


# Pitch and offset of each class. Lines made of abutting pieces are left out
# of the pitch: the grid script adds such extra lines off the pitch beside
# the memories, at places that the outline and the macros set.
def signatures(straps):
    lines = defaultdict(list)
    for key, line, span, origin, over in straps:
        lines[(key, "core" if over == "core" else "memory", line - origin, over, line)].append(span)
    classes = defaultdict(lambda: {"count": 0, "lines": {}})
    for (key, kind, position, over, line), spans in lines.items():
        starts = {start for start, _ in spans}
        pieced = any(end in starts for _, end in spans)
        entry = classes[(key, kind)]
        entry["count"] += len(spans)
        entry["lines"][(position, over, line)] = pieced
    for entry in classes.values():
        positions = sorted({line[0] for line, pieced in entry["lines"].items() if not pieced})
        positions = positions or sorted({line[0] for line in entry["lines"]})
        pitch = 0
        for low, high in zip(positions, positions[1:]):
            pitch = math.gcd(pitch, high - low)
        entry["pitch"] = pitch
        entry["offset"] = positions[0] % pitch if pitch else positions[0]
    return classes


def on_pitch(position, pitch, offset):
    return (position - offset) % pitch == 0 if pitch else position == offset


def signature_line(key, kind, entry, units):
    net, layer, direction, width = key
    return (f"strap {net} {layer} {direction} {width} {kind} "
            f"pitch {microns(entry['pitch'], units)} offset {microns(entry['offset'], units)} count {entry['count']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--reference", help="signature file written by --write")
    parser.add_argument("--write", help="write the signature of DEF to this file")
    parser.add_argument("--comment", default="", help="comment line for the written signature")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a memory, for its footprint")
    parser.add_argument("--margin-x", type=float, default=10.08, help="core margin in x, um")
    parser.add_argument("--margin-y", type=float, default=10.50, help="core margin in y, um")
    parser.add_argument("--macro-grid", nargs=2, default=["Metal5", "2.0"], metavar=("LAYER", "WIDTH"),
                        help="straps measured from the memory they lie over")
    args = parser.parse_args()
    try:
        if not (args.write or args.reference):
            raise RuntimeError("give --reference or --write")
        macro_grid = (args.macro_grid[0], microns(float(args.macro_grid[1]), 1))
        straps, units = read_straps(args.def_file, (args.margin_x, args.margin_y), macro_grid, args.lef)
        classes = signatures(straps)
        found = {key: signature_line(*key, entry, units) for key, entry in classes.items()}
        if args.write:
            text = f"# {args.comment}\n" * bool(args.comment) + "\n".join(sorted(found.values())) + "\n"
            Path(args.write).write_text(text)
            print(f"wrote {args.write}: {len(found)} strap classes")
            return 0
        expected = {}
        for line in open(args.reference).read().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 12 or words[0] != "strap" or words[6::2] != ["pitch", "offset", "count"]:
                raise RuntimeError(f"{args.reference}: line not understood: {line}")
            expected[(tuple(words[1:5]), words[5])] = (round(float(words[7]) * units), round(float(words[9]) * units))
        if not expected:
            raise RuntimeError(f"{args.reference} holds no strap classes")
    except Exception as error:
        print(f"GRID STRAPS FAIL: could not run: {type(error).__name__}: {error}")
        return 1

    failures = 0
    for label in sorted(set(expected) | set(classes)):
        text = f"{' '.join(label[0][:3])} {label[0][3]} um {label[1]}"
        if label not in classes:
            print(f"fail: {text} straps are in the reference but not in {args.def_file}")
            failures += 1
            continue
        entry = classes[label]
        if label not in expected:
            print(f"fail: {text} straps are not in the reference: {found[label]}")
            failures += 1
            continue
        pitch, offset = expected[label]
        problems = []
        if (entry["pitch"], entry["offset"]) != (pitch, offset):
            problems.append(f"fail: {text} straps have pitch {microns(entry['pitch'], units)} um and offset "
                            f"{microns(entry['offset'], units)} um, the reference {microns(pitch, units)} um "
                            f"and {microns(offset, units)} um")
        axis = "y" if label[0][2] == "horizontal" else "x"
        off, repaired = [], []
        for (position, over, line), pieced in sorted(entry["lines"].items(), key=lambda item: item[0][2]):
            if not on_pitch(position, pitch, offset):
                (repaired if pieced else off).append((line, over))
        for line, over in off[:5]:
            where = f" over {over}" if label[1] == "memory" else ""
            problems.append(f"fail: {' '.join(label[0][:3])} strap at {axis} {microns(line, units)} um{where} "
                            f"is off the {microns(pitch, units)} um pitch from offset {microns(offset, units)} um")
        if len(off) > 5:
            problems.append(f"fail: {len(off) - 5} more {text} straps are off the pitch")
        for problem in problems:
            print(problem)
        failures += len(problems)
        if not problems:
            places = ", ".join(microns(line, units) for line, _ in repaired)
            note = f", lines of abutting pieces off the pitch at {axis} {places} um" * bool(repaired)
            print(f"pass: {text} pitch {microns(pitch, units)} um offset {microns(offset, units)} um, "
                  f"{entry['count']} straps{note}")
    if failures:
        print(f"GRID STRAPS FAIL: {failures} problem{'s' * (failures > 1)} against {args.reference}")
        return 1
    print(f"GRID STRAPS PASS: {len(expected)} strap classes keep the pitch and offset of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
