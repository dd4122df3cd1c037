import re
import sys
from collections import Counter
from pathlib import Path

# One row a trial folder: utilization, setup slack placed and at global
# route, overflow in the die and in the hub, and the 100 um square of the
# core that overflows most.
MARGIN_X, MARGIN_Y = 10.08, 10.50


def summary(folder):
    path = Path(folder) / "report" / "summary.txt"
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    for name in ("utilization", "setup_worst_slack_ns", "setup_worst_slack_global_route_ns",
                 "route_overflow_tracks", "hub_overflow_tracks"):
        if name not in values:
            sys.exit(f"{path}: no {name}")
    return values


def hotspot(folder, overflow):
    path = Path(folder) / "report" / "congestion.rpt"
    if not path.exists() and overflow == 0:
        return "none", 0
    squares = Counter()
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(path.read_text()):
        x = float(match[2]) - MARGIN_X
        y = float(match[3]) - MARGIN_Y
        squares[(int(x // 100) * 100, int(y // 100) * 100)] += int(match[1])
    if not squares:
        return "none", 0
    (x, y), tracks = squares.most_common(1)[0]
    return f"x {x}-{x + 100}, y {y}-{y + 100}", tracks


# the route stage's first global route: its overflow, the timing on its
# routes and the demand in the settings' boxes
def route_stage(folder):
    path = Path(folder) / "route" / "log.txt"
    # The router's iterations print their overflow, and its final congestion
    # report the total that remains.
    overflow = None
    iterations = None
    final = False
    for line in path.read_text().splitlines():
        found = re.search(r"Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges", line)
        if found:
            iterations = (int(found[1]), int(found[2]))
        if "Final congestion report" in line:
            final = True
        found = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", line)
        if final and found:
            overflow = int(found[1])
        if "global_route: wall" in line:
            break
    if overflow is None or iterations is None:
        sys.exit(f"{path}: no overflow or no final congestion report of the first global route")
    timing = {}
    for line in (Path(folder) / "route" / "timing_global.txt").read_text().splitlines()[1:]:
        corner, setup, _, hold, _ = line.split()
        timing[corner] = (float(setup), float(hold))
    if set(timing) != {"slow", "fast"}:
        sys.exit(f"{folder}: route/timing_global.txt lacks a corner")
    demand = {}
    for line in (Path(folder) / "route" / "demand.txt").read_text().splitlines()[2:]:
        box, layer, length, _, _, adjusted, _ = line.split()
        demand[(box, layer)] = (float(length), float(adjusted.rstrip("%")))
    for box in ("ring1_strip", "hub"):
        if not any(key[0] == box for key in demand):
            sys.exit(f"{folder}: route/demand.txt has no box {box}")
    return (overflow, iterations[0]), timing, demand


route = sys.argv[1:2] == ["--route"]
folders = sys.argv[2:] if route else sys.argv[1:]
print(f"{'floorplan':10s} {'util':>6s} {'placed_ns':>10s} {'global_ns':>10s} {'overflow':>9s} {'hub':>6s}  worst square (tracks)")
for folder in folders:
    values = summary(folder)
    square, tracks = hotspot(folder, values["route_overflow_tracks"])
    print(f"{Path(folder).name:10s} {100 * values['utilization']:5.1f}% {values['setup_worst_slack_ns']:10.3f} "
          f"{values['setup_worst_slack_global_route_ns']:10.3f} {values['route_overflow_tracks']:9.0f} "
          f"{values['hub_overflow_tracks']:6.0f}  {square} ({tracks})")

if route:
    print()
    print(f"{'floorplan':10s} {'overflow':>9s} {'last_it':>8s} {'setup_ns':>9s} {'hold_ns':>8s} "
          f"{'strip_M3':>9s} {'strip_M5':>9s} {'hub_M2-M5_um':>13s}")
    for folder in folders:
        (tracks, last), timing, demand = route_stage(folder)
        hub = sum(demand[("hub", layer)][0] for layer in ("Metal2", "Metal3", "Metal4", "Metal5"))
        print(f"{Path(folder).name:10s} {tracks:9d} {last:8d} {timing['slow'][0]:9.3f} {timing['fast'][1]:8.3f} "
              f"{demand[('ring1_strip', 'Metal3')][1]:8.1f}% {demand[('ring1_strip', 'Metal5')][1]:8.1f}% {hub:13.0f}")
