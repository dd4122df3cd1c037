import argparse
import fnmatch
import sys


def read_components(path):
    cells = {}
    statement = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or not statement[-1].endswith(";"):
                continue
            if statement[0] == "-":
                name, master = statement[1], statement[2]
                status, place = "UNPLACED", None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        status = word
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                cells[name] = (master, status, place)
            statement = []
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("final", help="DEF of the layout after it")
    parser.add_argument("--limit", type=int, required=True, help="cells added, removed, resized and moved")
    parser.add_argument("--fill", action="append", default=[], help="fill cell masters, by pattern")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        final = read_components(args.final)
    except (OSError, ValueError, IndexError) as error:
        print(f"LAYOUT COMPARE FAIL: could not read: {error}")
        return 1

    def fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fill)

    counts = dict.fromkeys(["added", "removed", "resized", "moved", "fill_added", "fill_removed"], 0)
    added = {}
    failures = []
    for name, (master, status, place) in final.items():
        if name not in start:
            if fill(master):
                counts["fill_added"] += 1
            else:
                counts["added"] += 1
                added[master] = added.get(master, 0) + 1
    for name, (master, status, place) in start.items():
        if name not in final:
            counts["fill_removed" if fill(master) else "removed"] += 1
            if status == "FIXED":
                failures.append(f"fixed cell {name} ({master}) removed")
            continue
        new_master, new_status, new_place = final[name]
        if new_master != master:
            counts["resized"] += 1
        if new_place != place:
            counts["moved"] += 1
            if status == "FIXED" or new_status == "FIXED":
                failures.append(f"fixed cell {name} ({master}) moved from {place} to {new_place}")

    changed = counts["added"] + counts["removed"] + counts["resized"] + counts["moved"]
    print(f"start {args.start}: {len(start)} cells, final {args.final}: {len(final)} cells")
    for key, value in counts.items():
        print(f"{key} {value}")
    for master in sorted(added):
        print(f"added {master} {added[master]}")
    print(f"changed {changed} of at most {args.limit}")
    if changed > args.limit:
        failures.append(f"{changed} cells added, removed, resized or moved, over the limit of {args.limit}")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"LAYOUT COMPARE FAIL: {len(failures)} faults")
        return 1
    print("LAYOUT COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
