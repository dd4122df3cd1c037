import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("committed")
parser.add_argument("--layout", help="pin order just generated from the routed layout")
parser.add_argument("--lef", action="append", default=[], metavar="REVISION=FILE")
parser.add_argument("--same-order", metavar="PAGE", help="a page whose edges must list the same signal pins in the same order")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"fail: {message}")


def nanometres(text):
    return round(float(text) * 1000)


# Rows of the simple tables, keyed by pin, layer and position. A signal pin
# stands at the centre of its rectangle, a supply strap at its centre line
# and ends.
def read_order(path):
    lines = open(path).read().splitlines()
    pins = {}
    section = None
    borders = 0
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]):
            section, borders = line, 0
        elif re.fullmatch(r"=+( +=+)*", line):
            borders += 1
        elif borders == 2 and line.strip():
            name, direction, layer, *position = line.split()
            edge = section.split()[0].lower()
            if section == "Supply pins":
                edge = "area"
            pins.setdefault(name, []).append((direction, layer, edge, tuple(nanometres(value) for value in position)))
    return pins


# signal pins of each edge in the order listed, with direction and layer
def read_sequence(path):
    lines = open(path).read().splitlines()
    edges = {}
    section = None
    borders = 0
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]):
            section, borders = line, 0
        elif re.fullmatch(r"=+( +=+)*", line):
            borders += 1
        elif borders == 2 and line.strip() and section != "Supply pins":
            name, direction, layer, *_ = line.split()
            edges.setdefault(section, []).append((name, direction, layer))
    return edges


def read_abstract(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, direction, use, layer = words[1], None, "SIGNAL", None
            pins[name] = []
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1].lower()
        elif name and words[:1] == ["USE"]:
            use = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            left, bottom, right, top = (nanometres(value) for value in words[1:5])
            if use in ("POWER", "GROUND"):
                position = ((left + right) / 2, bottom, top)
            else:
                position = ((left + right) / 2, (bottom + top) / 2)
            pins[name].append((direction, layer, use in ("POWER", "GROUND"), position))
    return pins


def where(entries):
    return "; ".join(f"{direction} {layer} at {', '.join(f'{value / 1000:g}' for value in position)}"
                     for direction, layer, *_, position in sorted(entries, key=lambda entry: entry[-1]))


order = read_order(arguments.committed)
if not order:
    fail(f"{arguments.committed} lists no pins")

# the committed page against the one generated now
if arguments.layout:
    generated = open(arguments.layout).read()
    committed = open(arguments.committed).read()
    if generated != committed:
        fail(f"{arguments.committed} differs from the order in the routed layout ({arguments.layout}); run make pin-order")

# edge by edge order against another page
if arguments.same_order:
    reference = read_sequence(arguments.same_order)
    listed = read_sequence(arguments.committed)
    if not reference:
        fail(f"{arguments.same_order} lists no pins")
    for edge in sorted(set(reference) | set(listed)):
        expected, found = reference.get(edge, []), listed.get(edge, [])
        if expected == found:
            print(f"{edge}: {len(found)} pins in the order of {arguments.same_order}")
            continue
        if len(expected) != len(found):
            fail(f"{edge}: {len(found)} pins, {len(expected)} in {arguments.same_order}")
        for index, (want, have) in enumerate(zip(expected, found)):
            if want != have:
                fail(f"{edge}: pin {index + 1} is {' '.join(have)}, {' '.join(want)} in {arguments.same_order}")
                break

# each revision's abstract against the page
for item in arguments.lef:
    revision, path = item.split("=", 1)
    abstract = read_abstract(path)
    if not abstract:
        fail(f"{revision}: {path} holds no pins")
    for name in sorted(set(order) - set(abstract)):
        fail(f"{revision}: {name} is missing from {path}")
    for name in sorted(set(abstract) - set(order)):
        fail(f"{revision}: {name} is in {path} but not in {arguments.committed}")
    for name in sorted(set(order) & set(abstract)):
        listed = sorted((direction, layer, position) for direction, layer, _, position in order[name])
        found = sorted((direction, layer, position) for direction, layer, _, position in abstract[name])
        if listed != found:
            fail(f"{revision}: {name} is {where(abstract[name])} in the abstract, {where(order[name])} in the page")
    print(f"{revision}: {sum(len(shapes) for shapes in abstract.values())} pin shapes of {len(abstract)} pins compared")

if failures:
    print(f"PIN ORDER CHECK FAIL: {len(failures)} failed")
    sys.exit(1)
print("PIN ORDER CHECK PASS")
