import argparse
import re
from pathlib import Path

STRAP = re.compile(r"(TopMetal1 [1-9]\d* \+ SHAPE STRIPE )\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")

parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="DEF")
parser.add_argument("target", metavar="OUT")
parser.add_argument("--all", action="store_true", help="move every TopMetal1 strap of both nets")
args = parser.parse_args()

text = open(args.source).read()
start = text.index("\nSPECIALNETS ")
end = text.index("\nEND SPECIALNETS", start)
step = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def moved(strap):
    second = strap.group(4) if strap.group(4) == "*" else int(strap.group(4)) + step
    return f"{strap.group(1)}( {int(strap.group(2)) + step} {strap.group(3)} ) ( {second} {strap.group(5)} )"


# The longest VDD strap is moved, so that the fixture never picks a piece of
# a channel repair strap, which the check does not hold to the pitch.
if args.all:
    body, count = STRAP.subn(moved, text[start:end])
else:
    net = re.compile(r"^\s*- (\S+)", re.M)
    places = [(match.start(), match.group(1)) for match in net.finditer(text, start, end)] + [(end, "")]
    vdd = [(place, after) for (place, name), (after, _) in zip(places, places[1:]) if name == "VDD"]
    straps = [strap for place, after in vdd for strap in STRAP.finditer(text, place, after)
              if strap.group(4) in (strap.group(2), "*") and strap.group(5) not in (strap.group(3), "*")]
    if not straps:
        raise SystemExit(f"{args.source} has no vertical TopMetal1 strap of VDD")
    longest = max(straps, key=lambda strap: abs(int(strap.group(5)) - int(strap.group(3))))
    body = text[start:longest.start()] + moved(longest) + text[longest.end():end]
    count = 1
    print(f"moved {longest.group(0)} to {moved(longest)}")

target = Path(args.target)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + body + text[end:])
print(f"wrote {target}: {count} TopMetal1 straps moved 1 um in x")
