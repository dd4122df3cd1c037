import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--eco", help="used list to write, for a layout where an ECO connected spare_g02_inv0")
args = parser.parse_args()
target = Path(args.target)
text = open(args.source).read()
target.parent.mkdir(parents=True, exist_ok=True)

# Takes spare_g00_nand0 out of the layout and joins the output of
# spare_g01_inv0 to the first net of the design's own logic.
if not args.eco:
    removed, joined = "spare_g00_nand0", ("spare_g01_inv0", "Y")
    component = re.compile(rf"^\s*- {removed} .*?;\n", re.M | re.S)
    if not component.search(text):
        raise SystemExit(f"{args.source} has no {removed}")
    text = component.sub("", text, count=1)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
    text = re.sub(rf" \( {removed} \S+ \)", "", text)
    nets = text.index("\nNETS ")
    net = re.compile(r"^\s*- (\S+) (\( (?!spare_)\S+ \S+ \))", re.M).search(text, nets)
    text = text[:net.end(2)] + f" ( {joined[0]} {joined[1]} )" + text[net.end(2):]
    target.write_text(text)
    print(f"removed {removed} and joined {joined[0]}/{joined[1]} to {net.group(1)} in {target}")
    raise SystemExit(0)

# Puts spare_g02_inv0 between the first design net and its second pin, the
# way a metal-only change would, and lists it as used together with
# spare_g03_nand0, which stays tied off.
spare = "spare_g02_inv0"
pin = f" ( {spare} A )"
if text.count(pin) != 1:
    raise SystemExit(f"{args.source} has {text.count(pin)} connections of {spare}/A, not one")
text = text.replace(pin, "")
net = re.compile(r"^\s*- (\S+) \( (?!spare_)\S+ \S+ \) (\( (\S+) (\S+) \))", re.M).search(text, text.index("\nNETS "))
text = text[:net.start(2) - 1] + pin + text[net.end(2):]
end = text.index("\nEND NETS")
text = text[:end] + f"\n    - spare_fixture_y ( {spare} Y ) {net.group(2)} + USE SIGNAL ;" + text[end:]
text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;", text, count=1, flags=re.M)
target.write_text(text)
Path(args.eco).write_text("# connected by checks/spares_break.py\n"
                          f"{spare} inverts {net.group(1)} for {net.group(3)}/{net.group(4)}\n"
                          "spare_g03_nand0  # still tied off\n")
print(f"put {spare} between {net.group(1)} and {net.group(3)}/{net.group(4)} in {target}, used list {args.eco}")
