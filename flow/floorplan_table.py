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


def hotspot(folder):
    path = Path(folder) / "report" / "congestion.rpt"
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


print(f"{'floorplan':10s} {'util':>6s} {'placed_ns':>10s} {'global_ns':>10s} {'overflow':>9s} {'hub':>6s}  worst square (tracks)")
for folder in sys.argv[1:]:
    values = summary(folder)
    square, tracks = hotspot(folder)
    print(f"{Path(folder).name:10s} {100 * values['utilization']:5.1f}% {values['setup_worst_slack_ns']:10.3f} "
          f"{values['setup_worst_slack_global_route_ns']:10.3f} {values['route_overflow_tracks']:9.0f} "
          f"{values['hub_overflow_tracks']:6.0f}  {square} ({tracks})")
