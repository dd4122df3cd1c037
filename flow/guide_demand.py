#!/usr/bin/env python3
"""Routing demand in boxes of the core, from a global route's guide file.

Demand on a layer is the length of guides in the layer's preferred
direction clipped to the box, as the placement report measures the hub.
Supply is the box's tracks of that layer, and the adjusted figure divides
the usage by the capacity that the router keeps after its layer
adjustment. Horizontal strips also get their count of adjusted tracks
across the strip's height.

    guide_demand.py GUIDE --box NAME X0 Y0 X1 Y1 [--box ...]
        [--origin X Y] [--adjust LAYER FRACTION ...] [--out FILE]

Boxes are in core um; the origin is the core's lower left corner in die um.
A guide file with no guides, or a line that does not parse, fails.
"""
import argparse
import sys

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
VERTICAL = {"Metal2", "Metal4"}
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
UNIT = 1000


def read_guides(path):
    guides = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] in ("(", ")") or len(fields) == 1:
                continue
            if len(fields) != 5:
                sys.exit(f"fail: {path}:{number}: cannot parse {line.strip()!r}")
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                sys.exit(f"fail: {path}:{number}: cannot parse {line.strip()!r}")
            guides.append((x0, y0, x1, y1, fields[4]))
    if not guides:
        sys.exit(f"fail: {path} holds no guides")
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("--box", nargs=5, action="append", required=True,
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--origin", nargs=2, type=float, default=(10.08, 10.50))
    parser.add_argument("--adjust", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()
    if len(args.adjust) % 2:
        sys.exit("fail: --adjust takes layer and fraction pairs")
    adjust = {args.adjust[i]: float(args.adjust[i + 1]) for i in range(0, len(args.adjust), 2)}
    guides = read_guides(args.guide)
    ox, oy = args.origin
    lines = [f"# routing demand from {args.guide}",
             f"{'box':<14} {'layer':<7} {'demand_um':>10} {'tracks_um':>10} {'usage':>7} {'adjusted':>8} {'tracks':>7}"]
    for name, *corners in args.box:
        bx0, by0, bx1, by1 = (float(value) for value in corners)
        if bx1 <= bx0 or by1 <= by0:
            sys.exit(f"fail: box {name} is empty")
        x0d, y0d = round((bx0 + ox) * UNIT), round((by0 + oy) * UNIT)
        x1d, y1d = round((bx1 + ox) * UNIT), round((by1 + oy) * UNIT)
        demand = {}
        for gx0, gy0, gx1, gy1, layer in guides:
            cx0, cx1 = max(gx0, x0d), min(gx1, x1d)
            cy0, cy1 = max(gy0, y0d), min(gy1, y1d)
            if cx1 <= cx0 or cy1 <= cy0:
                continue
            if layer in HORIZONTAL:
                along = cx1 - cx0
            elif layer in VERTICAL:
                along = cy1 - cy0
            else:
                sys.exit(f"fail: guide on unknown layer {layer}")
            demand[layer] = demand.get(layer, 0) + along
        width, height = bx1 - bx0, by1 - by0
        for layer in sorted(PITCH):
            length = demand.get(layer, 0) / UNIT
            if layer in HORIZONTAL:
                tracks = height / PITCH[layer]
                supply = tracks * width
            else:
                tracks = width / PITCH[layer]
                supply = tracks * height
            fraction = adjust.get(layer, 0.0)
            usage = 100.0 * length / supply
            adjusted = usage / (1 - fraction) if fraction < 1 else float("inf")
            lines.append(f"{name:<14} {layer:<7} {length:>10.0f} {supply:>10.0f} {usage:>6.1f}% {adjusted:>7.1f}% "
                         f"{tracks * (1 - fraction):>7.1f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
