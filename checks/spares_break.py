import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--eco", help="used list to write, for a layout where an ECO connected spare_g02_inv0")
parser.add_argument("--stitched", action="store_true",
                    help="for stitched spare flops: give spare_g00_low1 a ninth load and make spare_g01_flop1 end its chain")
args = parser.parse_args()
target = Path(args.target)
text = open(args.source).read()
target.parent.mkdir(parents=True, exist_ok=True)


# pins of each net, as (instance, pin) in the DEF's own spelling
def net_pins(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for statement in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", text[start:end], re.M | re.S):
        head = re.split(r"\s\+\s|;\s*$", statement.group(2))[0]
        found[statement.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return found


def pin_text(inst, pin):
    return rf"\(\s+{re.escape(inst)}\s+{re.escape(pin)}\s+\)"


# moves a pin from one net to another
def move(text, inst, pin, source, destination):
    nets = text.index("\nNETS ")
    old = re.compile(rf"^(\s*- {re.escape(source)}\s[^;]*?){pin_text(inst, pin)}", re.M).search(text, nets)
    if not old:
        raise SystemExit(f"{args.source}: no {inst} {pin} on {source}")
    text = text[:old.end(1)] + text[old.end():]
    new = re.compile(rf"^\s*- {re.escape(destination)}(?=\s)", re.M).search(text, nets)
    if not new:
        raise SystemExit(f"{args.source}: no net {destination}")
    return text[:new.end()] + f" ( {inst} {pin} )" + text[new.end():]


# Gives spare_g00_low1 loads of the group's last tie-low net up to nine,
# and moves spare_g01_flop1 from its place in the chain to the chain's end.
if args.stitched:
    pins = net_pins(text)
    crowded = "spare_g00_low1"
    donor = max((net for net in pins if re.match(r"spare_g00_low\d+$", net) and net != crowded),
                key=lambda net: int(net.rpartition("low")[2]))
    moved = 0
    while len(pins[crowded]) - 1 < 9:
        loads = [member for member in pins[donor] if not member[0].startswith("spare_g00_tie")]
        if not loads:
            raise SystemExit(f"{args.source}: {donor} has too few loads to give {crowded} nine")
        inst, pin = loads[-1]
        text = move(text, inst, pin, donor, crowded)
        pins = net_pins(text)
        moved += 1

    flop = "spare_g01_flop1"
    owner = {}
    for net, members in pins.items():
        for member in members:
            owner[member] = net
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    before, after = owner[(flop, "SCD")], owner[(flop, "Q")]

    # the chain's end: along Q and SCD, through buffers, inverters and delay cells
    front, seen, end = [after], set(), None
    while front and not end:
        net = front.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins[net]:
            if (inst, pin) == (flop, "Q"):
                continue
            if inst == "PIN" and pin.startswith("scan_out") or inst.startswith("scan_out_gate"):
                end = (net, inst, pin)
                break
            if pin == "SCD" and (inst, "Q") in owner:
                front.append(owner[(inst, "Q")])
            elif re.match(r"sg13g2_(buf|dlygate)", masters.get(inst, "")) and (inst, "X") in owner:
                front.append(owner[(inst, "X")])
            elif re.match(r"sg13g2_inv", masters.get(inst, "")) and (inst, "Y") in owner:
                front.append(owner[(inst, "Y")])
    if not end:
        raise SystemExit(f"{args.source}: no scan output after {flop}")
    last, inst, pin = end
    for load in [member for member in pins[after] if member != (flop, "Q")]:
        text = move(text, *load, after, before)
    text = move(text, flop, "SCD", before, last)
    text = move(text, inst, pin, last, after)
    target.write_text(text)
    print(f"moved {moved} loads of {donor} to {crowded}, "
          f"and {flop} to the end of its chain before {inst} {pin}, in {target}")
    raise SystemExit(0)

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
