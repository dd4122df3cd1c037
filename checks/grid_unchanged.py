import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise RuntimeError(f"no {name} section")
    return [" ".join(body.split()) for body in re.split(r"^\s*- ", found.group(1), flags=re.M) if body.strip()]


# Each wire and via of the special nets, with the points that DEF writes
# as * filled in from the point before.
def read_grid(path):
    text = open(path).read()
    head = [re.search(rf"^{key} .*;$", text, re.M) for key in ("UNITS DISTANCE MICRONS", "DIEAREA")]
    if not all(head):
        raise RuntimeError(f"{path} has no units or die area")
    vias = {}
    for body in section(text, "VIAS"):
        name, _, rest = body.partition(" ")
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest)
        vias[name] = (rest, layers.group(2) if layers else name)
    shapes = Counter()
    for body in section(text, "SPECIALNETS"):
        net, _, rest = body.rstrip(" ;").partition(" ")
        rest = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY) [^+]*", "", rest)
        for element in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", rest)[1:]:
            words = element.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 3 or not words[1].isdigit():
                raise RuntimeError(f"{path}: wire of {net} not understood: {element.strip()[:80]}")
            point = [None, None]
            filled = []
            inside = 0
            for word in words:
                if word == "(":
                    inside = 1
                elif word == ")":
                    inside = 0
                elif inside in (1, 2):
                    if word == "*":
                        word = point[inside - 1]
                    point[inside - 1] = word
                    inside += 1
                filled.append(word)
            via = next((word for word in words if word in vias), None)
            layer = vias[via][1] if via else words[0]
            shapes[(net, layer, " ".join(filled))] += 1
    used = {key[2].split()[-1] for key in shapes} & set(vias)
    return [match.group(0) for match in head], shapes, {name: vias[name][0] for name in used}


# macros' masters, places and orientations
MACRO = re.compile(r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def read_macros(path):
    macros = sorted(" ".join(match.groups()).replace("\\", "") for match in MACRO.finditer(open(path).read()))
    if not macros:
        raise RuntimeError(f"{path} places no macro")
    return macros


# A digest keeps, for each special net and layer, its shape count and the
# hash of its sorted shapes, with the header, the used vias and the macros,
# so that a layout can be held against another one that is no longer built.
def digest_lines(path):
    head, shapes, vias = read_grid(path)
    groups = {}
    for (net, layer, shape), number in shapes.items():
        groups.setdefault((net, layer), []).extend([shape] * number)
    lines = [f"head {line}" for line in head]
    lines += [f"via {name} {hashlib.sha256(vias[name].encode()).hexdigest()[:16]}" for name in sorted(vias)]
    for (net, layer), members in sorted(groups.items()):
        text = "\n".join(sorted(members)).encode()
        lines.append(f"shapes {net} {layer} {len(members)} {hashlib.sha256(text).hexdigest()[:16]}")
    lines += [f"macro {macro}" for macro in read_macros(path)]
    return lines


def compare_digest(reference, path):
    expected = [line for line in open(reference).read().splitlines() if line and not line.startswith("#")]
    if not any(line.startswith("shapes ") for line in expected) or not any(line.startswith("macro ") for line in expected):
        raise RuntimeError(f"{reference} holds no shapes or no macros")
    found = digest_lines(path)
    failures = [f"only in the reference: {line}" for line in expected if line not in found]
    failures += [f"only in {path}: {line}" for line in found if line not in expected]
    for failure in failures:
        print(f"fail: {failure}")
    shapes = sum(int(line.split()[3]) for line in expected if line.startswith("shapes "))
    macros = sum(line.startswith("macro ") for line in expected)
    if failures:
        print(f"GRID UNCHANGED FAIL: {len(failures)} lines of the digest differ from {reference}")
        return 1
    print(f"GRID UNCHANGED PASS: {shapes} shapes and {macros} macros as in {reference}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF before the change, or with --digest the digest of it")
    parser.add_argument("second", nargs="?", help="DEF after it")
    parser.add_argument("--digest", action="store_true", help="the first is a digest written by --write")
    parser.add_argument("--write", help="write the digest of the first DEF to this file")
    parser.add_argument("--comment", default="", help="comment line for the written digest")
    args = parser.parse_args()
    try:
        if args.write:
            lines = digest_lines(args.first)
            Path(args.write).write_text(f"# {args.comment}\n" * bool(args.comment) + "\n".join(lines) + "\n")
            print(f"wrote {args.write}: {len(lines)} lines")
            return 0
        if not args.second:
            raise RuntimeError("no second DEF")
        if args.digest:
            return compare_digest(args.first, args.second)
        first, second = read_grid(args.first), read_grid(args.second)
    except Exception as error:
        print(f"GRID UNCHANGED FAIL: could not run: {type(error).__name__}: {error}")
        return 1

    failures = []
    if first[0] != second[0]:
        failures.append(f"units or die area differ: {' '.join(first[0])} against {' '.join(second[0])}")
    for name in sorted(set(first[2]) & set(second[2])):
        if first[2][name] != second[2][name]:
            failures.append(f"via {name} is defined differently")

    # counts by net and layer
    only = (first[1] - second[1], second[1] - first[1])
    print(f"{'net':<6} {'layer':<10} {'shapes':>7} {'only first':>10} {'only second':>11}")
    totals = Counter((net, layer) for net, layer, _ in first[1].elements())
    for net, layer in sorted(set(totals) | {key[:2] for key in only[1]}):
        counts = [sum(number for key, number in side.items() if key[:2] == (net, layer)) for side in only]
        print(f"{net:<6} {layer:<10} {totals[(net, layer)]:>7} {counts[0]:>10} {counts[1]:>11}")
    for side, label in ((0, "first"), (1, "second")):
        for (net, layer, shape), number in sorted(only[side].items())[:10]:
            failures.append(f"{net} {shape} is only in the {label} layout" + (f", {number} times" if number > 1 else ""))
        if len(only[side]) > 10:
            failures.append(f"{len(only[side]) - 10} more shapes are only in the {label} layout")

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"GRID UNCHANGED FAIL: shapes only in {args.first}: {sum(only[0].values())}, "
              f"only in {args.second}: {sum(only[1].values())}")
        return 1
    print(f"GRID UNCHANGED PASS: {sum(first[1].values())} shapes of {len({key[0] for key in first[1]})} special nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
