import argparse
import os
import re
import subprocess
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--settings", help="spare settings, flow/settings/spares.tcl or with --stitched spares_compact.tcl")
parser.add_argument("--lef", action="append", default=[], help="cell LEF, once per file")
parser.add_argument("--groups", type=int, help="group count, in place of the settings' own")
parser.add_argument("--used", action="append", default=[],
                    help="spares that an ECO connected, an instance a line with its function after it; once per ECO")
parser.add_argument("--stitched", action="store_true",
                    help="spare flops are scan flops on the chains and clock trees, reset by a tie-high cell")
arguments = parser.parse_args()
stitched = arguments.stitched
if not arguments.settings:
    arguments.settings = "flow/settings/spares_compact.tcl" if stitched else "flow/settings/spares.tcl"

failures = []


def fail(message):
    failures.append(message)
    print(f"fail: {message}")


def finish():
    if failures:
        print(f"SPARES CHECK FAIL: {len(failures)} failed")
        sys.exit(1)
    print("SPARES CHECK PASS")
    sys.exit(0)


# settings, read by Tcl itself
def read_settings(path):
    if stitched:
        names = ("puts \"prefix $spare_prefix\"\nputs \"tie_high $spare_tie_high\"\nputs \"tie_low $spare_tie_low\"\n"
                 "puts \"loads $spare_tie_loads\"\nputs \"groups $spare_groups\"\n"
                 "foreach {name focus} $spare_focus { puts \"focus $name [lindex $focus 0] [concat {*}[lindex $focus 2]]\" }\n")
    else:
        names = "puts \"prefix $spare_prefix\"\nputs \"tie $spare_tie\"\nputs \"ties $spare_ties\"\nputs \"groups $spare_groups\"\n"
    script = (f"if {{[catch {{source {{{path}}}\n{names}"
              "foreach {kind master count} $spare_mix { puts \"mix $kind $master $count\" }\n"
              "} message]} { puts stderr $message; exit 1 }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"{path}: {result.stderr.strip()}")
    settings = {"mix": [], "focus": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "mix":
            settings["mix"].append((words[1], words[2], int(words[3])))
        elif words[0] == "focus":
            counts = dict(zip(words[3::2], map(int, words[4::2])))
            settings["focus"].append((words[1], words[2], counts))
        else:
            settings[words[0]] = words[1]
    settings["groups"] = int(settings["groups"])
    if stitched:
        settings["loads"] = int(settings["loads"])
    return settings


# pins of each master, with direction and use
def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name and words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    return masters


def signal_pins(master, direction):
    return [pin for pin, info in master["pins"].items()
            if info["use"] not in ("POWER", "GROUND") and info["direction"].startswith(direction)]


# statements of one DEF section, each from its dash to its semicolon
def statements(text, section):
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise RuntimeError(f"no {section} section")
    return [" ".join(body.split()) for body in re.split(r"^\s*- ", found.group(1), flags=re.M) if body.strip()]


def read_layout(path):
    text = open(path).read()
    components = {}
    for body in statements(text, "COMPONENTS"):
        found = re.match(r"(\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \))?.*;$", body)
        if not found:
            raise RuntimeError(f"component not understood: {body[:80]}")
        name, master, status = found.group(1), found.group(2), found.group(3) or "UNPLACED"
        components[name] = (master, status)
    nets = {}
    for body in statements(text, "NETS"):
        name, _, rest = body.partition(" ")
        head = re.split(r" \+ |;$", rest)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if not pins and head.strip():
            raise RuntimeError(f"net not understood: {body[:80]}")
        nets[name] = {"pins": pins, "clock": "+ USE CLOCK" in body}
    return components, nets


# The lists of successive ECOs are merged, and a spare on two lines is
# refused, since one ECO must never rewire another's spare.
def read_used(paths):
    used = {}
    for path in paths:
        for line in open(path):
            words = line.split("#", 1)[0].split(None, 1)
            if not words:
                continue
            function = words[1].strip() if len(words) > 1 else ""
            if words[0] in used:
                fail(f"{words[0]} is listed as used twice, for {used[words[0]] or 'no function'} and {function or 'no function'}")
            used[words[0]] = function
    return used


try:
    used = read_used(arguments.used)
    settings = read_settings(arguments.settings)
    lefs = arguments.lef or [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    masters = read_lef(lefs)
    components, nets = read_layout(arguments.layout)
except (OSError, KeyError, RuntimeError, ValueError, IndexError) as error:
    fail(f"cannot read the inputs: {error}")
    finish()

prefix = settings["prefix"]
groups = arguments.groups if arguments.groups is not None else settings["groups"]
mix = {kind: (master, count) for kind, master, count in settings["mix"]}
tie_masters = [settings["tie_high"], settings["tie_low"]] if stitched else [settings["tie"]]
for master in tie_masters + [master for master, _ in mix.values()]:
    if master not in masters:
        fail(f"{master} is in no LEF given")
if failures:
    finish()

# spares by group and kind
spares = {}
by_group = {}
name_pattern = re.compile(rf"{re.escape(prefix)}_g(\d+)_(tie|[a-z]+?)(\d*)$")
for name, (master, status) in components.items():
    if not name.startswith(f"{prefix}_"):
        continue
    found = name_pattern.match(name)
    if not found or (found.group(2) != "tie" and found.group(2) not in mix):
        fail(f"{name} ({master}) has the prefix but no group and kind of the mix")
        continue
    group, kind = found.group(1), found.group(2)
    spares[name] = (group, kind, master)
    by_group.setdefault(group, {}).setdefault(kind, []).append(name)
    if stitched and kind == "tie":
        if master not in tie_masters:
            fail(f"{name} is {master}, not {' or '.join(tie_masters)}")
    else:
        expected = settings["tie"] if kind == "tie" else mix[kind][0]
        if master != expected:
            fail(f"{name} is {master}, not {expected}")
    if status not in ("PLACED", "FIXED", "FIRM"):
        fail(f"{name} is {status.lower()}")

# counts by kind against the mix
cells = sum(1 for master, _ in components.values()
            if master in masters and masters[master]["class"] not in ("BLOCK", "CORE SPACER"))
unknown = sorted({master for master, _ in components.values() if master not in masters})
if unknown:
    fail(f"masters in no LEF given, so cells cannot be counted: {', '.join(unknown[:5])}")
print(f"{'kind':<6} {'master':<22} {'found':>6} {'expected':>8}")
short = []
if not stitched:
    for kind, (master, count) in list(mix.items()) + [("tie", (settings["tie"], int(settings["ties"])))]:
        found = sum(len(kinds.get(kind, [])) for kinds in by_group.values())
        print(f"{kind:<6} {master:<22} {found:>6} {count * groups:>8}")
        if found != count * groups:
            short.append(f"{found} {kind} spares ({master}), the mix asks for {count} in each of {groups} groups, {count * groups}")
    for message in short:
        fail(message)
    if len(by_group) != groups:
        fail(f"{len(by_group)} groups found, {groups} expected")
    for group in sorted(by_group):
        for kind, (master, count) in list(mix.items()) + [("tie", (settings["tie"], int(settings["ties"])))]:
            found = len(by_group[group].get(kind, []))
            if found != count:
                fail(f"group g{group} holds {found} {kind} of {count}")


# A group's plan is the mix, changed for the groups by registers, with the
# fewest tie cells that keep every tie net within the fanout limit. The
# flops' reset is tied high, D low, and the clock and scan pins are not tied.
def group_plan(index):
    counts = {kind: count for kind, (_, count) in mix.items()}
    clock = "core_clk"
    if index < len(settings["focus"]):
        name, clock, changed = settings["focus"][index]
        for kind in set(changed) - set(mix):
            fail(f"group g{index:02d} ({name}) asks for {kind}, a kind beyond the mix")
        counts.update({kind: count for kind, count in changed.items() if kind in mix})
    highs = lows = 0
    for kind, count in counts.items():
        for pin in signal_pins(masters[mix[kind][0]], "INPUT"):
            if kind == "flop" and pin == "RESET_B":
                highs += count
            elif not (kind == "flop" and pin in ("CLK", "SCE", "SCD")):
                lows += count
    slots = [(kind, mix[kind][0], count) for kind, count in counts.items()]
    slots.append(("tie", settings["tie_high"], -(-highs // settings["loads"])))
    slots.append(("tie", settings["tie_low"], -(-lows // settings["loads"])))
    return slots, clock


def holding(group, kind, master):
    return [name for name in by_group.get(group, {}).get(kind, []) if components[name][0] == master]


if stitched:
    plans = {f"{index:02d}": group_plan(index) for index in range(groups)}
    totals = {}
    for slots, _ in plans.values():
        for kind, master, count in slots:
            totals[(kind, master)] = totals.get((kind, master), 0) + count
    for (kind, master), count in totals.items():
        found = sum(len(holding(group, kind, master)) for group in by_group)
        print(f"{kind:<6} {master:<22} {found:>6} {count:>8}")
        if found != count:
            fail(f"{found} {kind} spares ({master}), the plan of {groups} groups asks for {count}")
    for group in sorted(set(by_group) - set(plans)):
        fail(f"group g{group} is beyond the plan of {groups} groups")
    for group, (slots, _) in sorted(plans.items()):
        for kind, master, count in slots:
            found = len(holding(group, kind, master))
            if found != count:
                fail(f"group g{group} holds {found} {kind} ({master}) of {count}")
print(f"spares: {len(spares)} cells in {len(by_group)} groups, of {cells} cells "
      f"({100 * len(spares) / max(cells, 1):.2f}%)")

# connections of each spare pin
pin_net = {}
for net, info in nets.items():
    for inst, pin in info["pins"]:
        pin_net.setdefault((inst, pin), []).append(net)


def is_tie(inst):
    master = masters.get(components.get(inst, ("", ""))[0])
    return bool(master) and not signal_pins(master, "INPUT") and bool(signal_pins(master, "OUTPUT"))


def drivers(net):
    found = []
    for inst, pin in nets[net]["pins"]:
        master = masters.get(components.get(inst, ("", ""))[0])
        if inst != "PIN" and master and pin in signal_pins(master, "OUTPUT"):
            found.append(inst)
    return found


# A spare is connected once one of its pins leaves the tie nets of its
# group, and a tie cell once its net reaches beyond the group. A stitched
# flop's clock and scan pins are no connection of a change.
tie_nets = {}
for name, (group, kind, master) in spares.items():
    if kind == "tie":
        for pin in signal_pins(masters[master], "OUTPUT"):
            tie_nets.setdefault(group, set()).update(pin_net.get((name, pin), []))

chain_pins = ("CLK", "SCE", "SCD", "Q")
repeater = re.compile(r"sg13g2_(buf|inv|dlygate)")


# Where the scan path from a flop's Q leads: the next flops' SCD, a scan
# output port or the gate in front of one, and any other load. Buffers,
# inverters and delay cells are passed through, and a gate only as far as
# it reaches a scan output.
def scan_path(name):
    found = {"flops": [], "outputs": [], "others": []}
    front = [(net, None) for net in pin_net.get((name, "Q"), [])]
    seen = set()
    while front:
        net, gate = front.pop()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        for inst, pin in nets[net]["pins"]:
            if inst == name:
                continue
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found["outputs"].append(f"{gate} and {pin}" if gate else pin)
                elif gate is None:
                    found["others"].append(f"port {pin}")
                continue
            master_name = components.get(inst, ("", ""))[0]
            master = masters.get(master_name)
            if not master or pin not in signal_pins(master, "INPUT"):
                continue
            if gate is None and pin == "SCD":
                found["flops"].append(inst)
                continue
            if gate is None and not repeater.match(master_name):
                found["others"].append(f"{inst}/{pin}")
            elif gate is not None and not repeater.match(master_name):
                continue
            for out in signal_pins(master, "OUTPUT"):
                front.extend((joined, gate or (None if repeater.match(master_name) else inst))
                             for joined in pin_net.get((inst, out), []))
    gates = {output.split(" and ")[0] for output in found["outputs"] if " and " in output}
    found["others"] = [other for other in found["others"] if other.split("/")[0] not in gates]
    return found


# the port that drives a pin through buffers and inverters, or the cell that stops the trace
def source_of(name, pin):
    net = (pin_net.get((name, pin)) or [None])[0]
    passed = set()
    while net and net not in passed:
        passed.add(net)
        ports = [port for inst, port in nets[net]["pins"] if inst == "PIN"]
        if ports:
            return ports[0]
        sources = drivers(net)
        if len(sources) != 1:
            return f"{len(sources)} drivers on {net}"
        master_name = components[sources[0]][0]
        inputs = signal_pins(masters[master_name], "INPUT")
        if not repeater.match(master_name) or len(inputs) != 1:
            return sources[0]
        net = (pin_net.get((sources[0], inputs[0])) or [None])[0]
    return "nothing"


def connections(name):
    group, kind, master = spares[name]
    found = []
    for pin in masters[master]["pins"]:
        if stitched and kind == "flop" and pin in chain_pins:
            continue
        for net in pin_net.get((name, pin), []):
            if net not in tie_nets.get(group, set()):
                found.append(net)
            elif kind == "tie" and any(inst not in spares or spares[inst][0] != group for inst, _ in nets[net]["pins"]):
                found.append(net)
    if stitched and kind == "flop":
        found += scan_path(name)["others"]
    return found


for name in sorted(set(used) - set(spares)):
    fail(f"{name} is on the used list, but is no spare of the layout")

# spares that an ECO connected
for name in sorted(set(used) & set(spares)):
    group, kind, master = spares[name]
    print(f"used: {name} ({master}) {used[name]}".rstrip())
    if not connections(name):
        fail(f"{name} is on the used list, but is still tied off in group g{group}")
    for pin in signal_pins(masters[master], "OUTPUT"):
        joined = pin_net.get((name, pin), [])
        if not joined or len(nets[joined[0]]["pins"]) < 2:
            fail(f"{name}/{pin} is on the used list, but drives nothing")
    for pin in signal_pins(masters[master], "INPUT"):
        joined = pin_net.get((name, pin), [])
        if not joined:
            fail(f"{name}/{pin} is open")
        elif joined[0] in tie_nets.get(group, set()):
            print(f"used: {name}/{pin} stays on {joined[0]}")
if arguments.used:
    listed = [spares[name] for name in used if name in spares]
    for label, keys in (("kind", [kind for _, kind, _ in listed]), ("group", [f"g{group}" for group, _, _ in listed])):
        counts = ", ".join(f"{key} {count}" for key, count in sorted(Counter(keys).items()))
        print(f"used spares by {label}: {counts or 'none'}")


# the tie cell's master that a tied input of a stitched spare expects
def tied_to(kind, pin):
    return settings["tie_high"] if kind == "flop" and pin == "RESET_B" else settings["tie_low"]


# unused spares
limit = settings["loads"] if stitched else 8
for name, (group, kind, master) in sorted(spares.items()):
    if name in used:
        continue
    before = len(failures)
    for pin in signal_pins(masters[master], "OUTPUT"):
        joined = pin_net.get((name, pin), [])
        if kind == "tie" and not joined:
            fail(f"{name}/{pin} drives no net")
        elif kind == "tie" and len(nets[joined[0]]["pins"]) - 1 > limit:
            fail(f"{name}/{pin} drives {len(nets[joined[0]]['pins']) - 1} pins, over the fanout limit of {limit}")
        elif stitched and kind == "flop":
            path = scan_path(name)
            if path["outputs"]:
                fail(f"{name} ends a scan chain, its Q reaches {', '.join(path['outputs'])}")
            elif not path["flops"]:
                fail(f"{name}/{pin} drives no scan input")
            for other in path["others"]:
                fail(f"{name}/{pin} reaches {other}, beyond the scan chain")
        elif kind != "tie" and joined:
            fail(f"{name}/{pin} is connected to {joined[0]}")
    for pin in signal_pins(masters[master], "INPUT"):
        joined = pin_net.get((name, pin), [])
        if stitched and kind == "flop" and pin in chain_pins:
            continue
        if not joined:
            fail(f"{name}/{pin} is open")
            continue
        sources = drivers(joined[0])
        if len(sources) != 1 or not is_tie(sources[0]):
            fail(f"{name}/{pin} is on {joined[0]}, driven by {', '.join(sources) or 'nothing'}, not by a tie cell")
        elif stitched and components[sources[0]][0] != tied_to(kind, pin):
            fail(f"{name}/{pin} is on {joined[0]}, driven by {sources[0]}, not by a {tied_to(kind, pin)} cell")
    for pin in masters[master]["pins"]:
        if stitched and kind == "flop" and pin == "CLK":
            continue
        for net in pin_net.get((name, pin), []):
            if nets[net]["clock"]:
                fail(f"{name}/{pin} is on the clock net {net}")
    joined = connections(name)
    if joined and len(failures) == before:
        fail(f"{name} is connected to {joined[0]}, beyond the tie nets of group g{group}, but is not on the used list")

# A stitched flop takes the clock of its group's registers and the scan
# enable, and its SCD comes from the chain, not from a tie cell.
if stitched:
    for name, (group, kind, master) in sorted(spares.items()):
        if kind != "flop":
            continue
        clock = plans[group][1] if group in plans else "core_clk"
        for pin, port in (("CLK", clock), ("SCE", "scan_en")):
            source = source_of(name, pin)
            if source != port:
                fail(f"{name}/{pin} comes from {source}, not from {port}")
        joined = pin_net.get((name, "SCD"), [])
        sources = drivers(joined[0]) if joined else []
        if not joined:
            fail(f"{name}/SCD is open")
        elif any(is_tie(source) for source in sources):
            fail(f"{name}/SCD is on {joined[0]}, driven by the tie cell {sources[0]}")
    for group, (slots, _) in sorted(plans.items()):
        if not holding(group, "tie", settings["tie_high"]):
            fail(f"group g{group} has no tie-high cell")

# scan chains, from each scan input through flops' SCD to Q and through
# buffers, inverters and delay cells
starts = [net for net, info in nets.items() if any(inst == "PIN" and pin.startswith("scan_in") for inst, pin in info["pins"])]
if not starts:
    fail("no net of a scan_in port, so the chains cannot be traced")
on_chain = set()
seen = set()
front = list(starts)
while front:
    net = front.pop()
    if net in seen:
        continue
    seen.add(net)
    for inst, pin in nets[net]["pins"]:
        if inst == "PIN" or inst not in components:
            continue
        master_name = components[inst][0]
        master = masters.get(master_name)
        if not master:
            continue
        passes = pin == "SCD" or (pin in signal_pins(master, "INPUT") and re.match(r"sg13g2_(buf|inv|dlygate)", master_name))
        if not passes:
            continue
        on_chain.add(inst)
        for out in signal_pins(master, "OUTPUT"):
            front.extend(pin_net.get((inst, out), []))
print(f"scan chains: {len(on_chain)} cells reached from {len(starts)} scan inputs")
if stitched:
    flops = {name for name, (_, kind, _) in spares.items() if kind == "flop"}
    print(f"scan chains: {len(flops & on_chain)} of {len(flops)} spare flops on them")
    for name in sorted(flops - on_chain):
        fail(f"{name} is on no scan chain")
    for name in sorted(on_chain & set(spares) - flops - set(used)):
        fail(f"{name} is on a scan chain")
    for name, (group, kind, master) in sorted(spares.items()):
        if kind != "flop" and {"SCD", "SCE"} & set(masters[master]["pins"]):
            fail(f"{name} is a scan flop ({master})")
else:
    for name in sorted(on_chain & set(spares) - set(used)):
        fail(f"{name} is on a scan chain")
    for name, (group, kind, master) in sorted(spares.items()):
        if {"SCD", "SCE"} & set(masters[master]["pins"]):
            fail(f"{name} is a scan flop ({master})")

finish()
