import argparse
import fnmatch
import re
import subprocess
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("target", help="page to write")
parser.add_argument("--settings", help="spare settings, flow/settings/spares.tcl or with --stitched spares_compact.tcl")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once per file")
parser.add_argument("--used", action="append", default=[],
                    help="spares that an ECO connected, an instance a line with its function after it; once per ECO")
parser.add_argument("--change", action="append", default=[], help="name of each ECO whose list --used gives, in order")
parser.add_argument("--title", default="Spare cells")
parser.add_argument("--layout-name", default="area-reduced derivative", help="the layout's name in the page, with --stitched")
parser.add_argument("--target-name", default="spare-list-compact", help="the make target that writes the page, with --stitched")
parser.add_argument("--stitched", action="store_true",
                    help="groups of the derivative's plan, with spare flops on the chains")
parser.add_argument("--slacks", help="lag-stage slacks (unit, stage, slack_ns, bound_ns, endpoints), with --stitched")
arguments = parser.parse_args()
stitched = arguments.stitched
if not arguments.settings:
    arguments.settings = "flow/settings/spares_compact.tcl" if stitched else "flow/settings/spares.tcl"


def stop(message):
    print(f"spare list: {message}")
    sys.exit(1)


if stitched and not arguments.slacks and not arguments.used:
    stop("--stitched needs --slacks, or --used for the page of a change")

# mix and prefix, read by Tcl itself
if stitched:
    names = ("puts \"prefix $spare_prefix\"\nputs \"tie_high $spare_tie_high\"\nputs \"tie_low $spare_tie_low\"\n"
             "puts \"loads $spare_tie_loads\"\n"
             "foreach {name focus} $spare_focus { puts \"focus $name [lindex $focus 0] [join [lindex $focus 1] ,]\" }\n")
else:
    names = "puts \"prefix $spare_prefix\"\nputs \"tie $spare_tie\"\nputs \"ties $spare_ties\"\n"
script = (f"if {{[catch {{source {{{arguments.settings}}}\n{names}"
          "foreach {kind master count} $spare_mix { puts \"mix $kind $master $count\" }\n"
          "} message]} { puts stderr $message; exit 1 }\n")
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
if result.returncode:
    stop(f"{arguments.settings}: {result.stderr.strip()}")
mix = {}
focus = []
tie_masters = {}
for line in result.stdout.splitlines():
    words = line.split()
    if words[0] == "mix":
        mix[words[1]] = (words[2], int(words[3]))
    elif words[0] == "prefix":
        prefix = words[1]
    elif words[0] == "tie":
        tie = words[1]
    elif words[0] == "ties":
        ties = int(words[1])
    elif words[0] in ("tie_high", "tie_low"):
        tie_masters[words[0]] = words[1]
    elif words[0] == "loads":
        loads = int(words[1])
    elif words[0] == "focus":
        focus.append((words[1], words[2], words[3].split(",")))
mix["tie"] = (" or ".join(tie_masters.values()), 0) if stitched else (tie, ties)

# sizes, classes and output pins of the masters
masters = {}
for path in arguments.lef:
    name = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set(), "pins": set()}
        elif name and pin is None and words[:1] == ["CLASS"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and pin is None and words[:1] == ["SIZE"]:
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[:1] == ["PIN"]:
            pin = words[1]
            masters[name]["pins"].add(pin)
        elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            masters[name]["outputs"].add(pin)
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None

# components and the pins on nets
text = open(arguments.layout).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
sections = {}
for section in ("COMPONENTS", "NETS"):
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not found:
        stop(f"{arguments.layout} has no {section} section")
    sections[section] = [" ".join(body.split()) for body in re.split(r"^\s*- ", found.group(1), flags=re.M) if body.strip()]
components = {}
for body in sections["COMPONENTS"]:
    found = re.match(r"(\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", body)
    if not found:
        stop(f"component not understood: {body[:80]}")
    components[found.group(1)] = found.groups()[1:]
connected = set()
for body in sections["NETS"]:
    head = re.split(r" \+ |;$", body.partition(" ")[2])[0]
    connected.update(re.findall(r"\( (\S+) (\S+) \)", head))

# spares that an ECO connected
# The lists of successive ECOs are merged, and a spare on two lines stops
# the page, since one ECO must never rewire another's spare.
used = {}
used_by = {}
if len(arguments.used) > 1 and len(arguments.change) != len(arguments.used):
    stop("several --used lists need a --change name each")
for index, path in enumerate(arguments.used):
    for line in open(path):
        words = line.split("#", 1)[0].split(None, 1)
        if not words:
            continue
        if words[0] in used:
            stop(f"{words[0]} is listed as used twice")
        used[words[0]] = words[1].strip() if len(words) > 1 else ""
        if len(arguments.used) > 1:
            used_by[words[0]] = arguments.change[index]

# spares by group
groups = {}
problems = [f"{name} is on the used list, but is no spare of the layout" for name in sorted(used)
            if name not in components or not name.startswith(f"{prefix}_")]
pattern = re.compile(rf"{re.escape(prefix)}_g(\d+)_(tie|[a-z]+?)(\d*)$")
for name, (master, x, y, orient) in components.items():
    if not name.startswith(f"{prefix}_"):
        continue
    found = pattern.match(name)
    if not found or found.group(2) not in mix:
        problems.append(f"{name} has the prefix but no kind of the mix")
        continue
    if master not in masters or x is None:
        problems.append(f"{name} ({master}) is unplaced or in no LEF given")
        continue
    kind = found.group(2)
    chained = stitched and kind == "flop"
    if kind != "tie" and not chained and name not in used and any((name, pin) in connected for pin in masters[master]["outputs"]):
        problems.append(f"{name} has a connected output")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / unit, int(y) / unit
    groups.setdefault(found.group(1), []).append((kind, master, left, bottom, left + width, bottom + height, name))
for group, members in sorted(groups.items()):
    for kind, (master, count) in mix.items():
        found = sum(1 for member in members if member[0] == kind)
        if found < count:
            problems.append(f"group g{group} lacks {count - found} {kind} ({master})")
if not groups:
    problems.append(f"no instance named {prefix}_g*")
if problems:
    for problem in problems:
        print(f"spare list: {problem}")
    sys.exit(1)

cells = sum(1 for master, *_ in components.values()
            if master in masters and masters[master]["class"] not in ("BLOCK", "CORE SPACER"))
spares = sum(len(members) for members in groups.values())


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


by_master = [(kind, f"``{master}``", count, sum(1 for members in groups.values() for member in members if member[0] == kind))
             for kind, (master, count) in mix.items()]
locations = []
for group, members in sorted(groups.items()):
    left = min(member[2] for member in members)
    bottom = min(member[3] for member in members)
    right = max(member[4] for member in members)
    top = max(member[5] for member in members)
    locations.append((f"g{group}", f"{(left + right) / 2:.1f}", f"{(bottom + top) / 2:.1f}", len(members)))


# The derivative's page adds what each group sits by and, for each lag
# unit's align stage, its nearest OR and AND-OR spares and its slack.
def read_slacks(path):
    header = ["unit", "stage", "slack_ns", "bound_ns", "endpoints"]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read the lag-stage slacks: {error}")
    if not lines or lines[0].split() != header:
        stop(f"{path} does not begin with the columns {' '.join(header)}")
    slacks = {}
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            slacks[(words[0], words[1])] = float(words[2])
            int(words[4])
        except ValueError:
            stop(f"{path}: line not understood: {line}")
    return slacks


def centre(member):
    return ((member[2] + member[4]) / 2, (member[3] + member[5]) / 2)


def span(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


if stitched and not arguments.used:
    slacks = read_slacks(arguments.slacks)
    registers = {}
    for name, (master, x, y, orient) in components.items():
        if x is None or master not in masters or not {"D", "CLK"} <= masters[master]["pins"]:
            continue
        width, height = masters[master]["size"]
        registers[name] = (int(x) / unit + width / 2, int(y) / unit + height / 2)

    def matching(pattern):
        return [name for name in registers if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]

    def mean_of(names):
        return (sum(registers[name][0] for name in names) / len(names),
                sum(registers[name][1] for name in names) / len(names))

    # groups, what they sit by and how far from their registers' mean
    rows = []
    for group, members in sorted(groups.items()):
        middle = ((min(member[2] for member in members) + max(member[4] for member in members)) / 2,
                  (min(member[3] for member in members) + max(member[5] for member in members)) / 2)
        if int(group) < len(focus):
            _, clock, patterns = focus[int(group)]
            near = sorted({name for pattern in patterns for name in matching(pattern)})
            if not near:
                stop(f"no register of group g{group} matches {' '.join(patterns)}")
            by = ", ".join(f"``{pattern}``" for pattern in patterns)
            distance = f"{span(middle, mean_of(near)):.0f}"
        else:
            clock, by, distance = "core_clk", "grid", ""
        rows.append((f"g{group}", by, clock, f"{middle[0]:.1f}", f"{middle[1]:.1f}", distance, len(members)))

    # cells by master, ties split by master
    kinds = [(kind, master) for kind, (master, _) in mix.items() if kind != "tie"]
    kinds += [("tie", master) for master in tie_masters.values()]
    by_master = []
    for kind, master in kinds:
        counts = sorted({sum(1 for member in members if member[:2] == (kind, master)) for members in groups.values()})
        total = sum(1 for members in groups.values() for member in members if member[:2] == (kind, master))
        by_master.append((kind, f"``{master}``", " or ".join(map(str, counts)), total))

    # align stages against their nearest OR and AND-OR spares
    spares_of = {kind: [member for members in groups.values() for member in members if member[0] == kind]
                 for kind in ("or", "andor")}
    if not all(spares_of.values()):
        stop("the layout has no OR or no AND-OR spare")

    def nearest(kind, point):
        return min(spares_of[kind], key=lambda member: span(centre(member), point))

    units = sorted({unit_name for unit_name, stage in slacks if stage == "align"},
                   key=lambda name: (len(name), name))
    if not units:
        stop(f"{arguments.slacks} has no align stage")
    stages = []
    for unit_name in units:
        names = matching(f"{unit_name}.*align*")
        if not names:
            stop(f"no align register of {unit_name} in {arguments.layout}")
        middle = mean_of(names)
        for kind, label in (("or", "OR"), ("andor", "AND-OR")):
            at_mean = nearest(kind, middle)
            far = max(names, key=lambda name: span(centre(nearest(kind, registers[name])), registers[name]))
            at_far = nearest(kind, registers[far])
            register = re.sub(r"\$.*", "", far.replace("\\", "")).partition(".")[2]
            stages.append((unit_name, label, f"``{at_mean[6]}``", f"{span(centre(at_mean), middle):.0f}",
                           f"``{register}``", f"``{at_far[6]}``", f"{span(centre(at_far), registers[far]):.0f}",
                           f"{slacks[(unit_name, 'align')]:+.3f}"))

    focus_groups = sum(1 for row in rows if row[1] != "grid")
    summary = textwrap.fill(
        f"The layout of the {arguments.layout_name} of ``slsc`` contains {spares} spare cells in {len(groups)} groups, "
        f"{100 * spares / cells:.2f}% of its {cells} cells, for fixes in the metal layers. {focus_groups} groups stand by "
        "the registers where a change is most likely to enter, each at the mean location of its registers after "
        f"global placement, and {len(groups) - focus_groups} on a coarse grid over the rest of the core.", 76,
        break_on_hyphens=False)
    flops = textwrap.fill(
        f"The two flops of a group are scan flops (``{mix['flop'][0]}``) on the clock of the registers beside them. "
        "They are stitched into the scan chains, never as the last flop of a chain, and are sinks of the clock tree. "
        "D is tied low and RESET_B high, so each flop loads 0 at every clock edge in functional operation. Every input "
        "of the other spares is tied low and every output is open. These spares and their tie nets are marked "
        "dont_touch so that repair keeps them. The flops are not, because the clock tree builder stops at a dont_touch "
        "sink.", 76, break_on_hyphens=False)
    stages_text = textwrap.fill(
        "A change of the align arithmetic enters at a lag unit's align stage. For each stage and for OR and AND-OR "
        "spares, the table gives the spare nearest to the mean location of the stage's registers, the register "
        "farthest from any such spare and the spare nearest to it, and the stage's setup slack at the slow corner "
        f"from ``{arguments.slacks}``. Distances are in um along x and y, between cell centres.", 76,
        break_on_hyphens=False)
    page = f""".. generated by flow/spare_list.py (make {arguments.target_name}) from {arguments.layout}
   and {arguments.slacks}, do not edit

{arguments.title}
{"=" * len(arguments.title)}

{summary}

{flops}

A spare is named ``{prefix}_g<group>_<kind><n>``. The tie cells of a group,
``{prefix}_g<group>_tie<n>``, drive the nets ``{prefix}_g<group>_high<n>`` and
``{prefix}_g<group>_low<n>``, and no tie net has more than {loads} loads.

Cells by master
---------------

{table(("Kind", "Master", "Per group", "Cells"), by_master)}

Groups
------

A group stands at the centre of the box around its cells, in die
coordinates with the origin at the lower left corner of the die. The
distance is from there to the mean location of the registers that the
group sits by.

{table(("Group", "By", "Clock", "x (um)", "y (um)", "Distance (um)", "Cells"), rows)}

Align stages
------------

{stages_text}

{table(("Unit", "Spare", "Nearest the mean", "Distance (um)", "Farthest register", "Nearest to it", "Distance (um)",
        "Slack (ns)"), stages)}
"""
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.target).write_text(page)
    print(f"spare list: {spares} cells in {len(groups)} groups written to {arguments.target}")
    sys.exit(0)

summary = textwrap.fill(
    f"The routed layout of the 160 MHz speed grade of ``slsc`` contains {spares} spare cells in {len(groups)} groups, "
    f"{100 * spares / cells:.2f}% of its {cells} cells, for fixes in the metal layers alone. "
    "Every input of a spare, clocks and resets included, is tied to a tie-low cell of its group, "
    "and every output is open. Spares are on no clock tree and no scan chain, and are marked "
    "dont_touch so that repair keeps them.", 76, break_on_hyphens=False)
page = f""".. generated by flow/spare_list.py from the routed layout, do not edit

{arguments.title}
{"=" * len(arguments.title)}

{summary}

A spare is named ``{prefix}_g<group>_<kind><n>``, and the tie cells of a group
``{prefix}_g<group>_tie<n>``, each driving the net ``{prefix}_g<group>_low<n>``.

Cells by master
---------------

{table(("Kind", "Master", "Per group", "Cells"), by_master)}

Groups
------

A group stands at the centre of the box around its cells, in die
coordinates with the origin at the lower left corner of the die.

{table(("Group", "x (um)", "y (um)", "Cells"), locations)}
"""

# A page for a metal-only change lists the spares that it connected, and
# those left for the next one.
if arguments.used:
    rows = sorted((f"g{group}", member[0], f"``{member[6]}``", f"``{member[1]}``", used[member[6]])
                  + ((used_by[member[6]],) if used_by else ())
                  for group, members in groups.items() for member in members if member[6] in used)
    left_by_kind = [(kind, f"``{master}``", placed, sum(1 for row in rows if row[1] == kind),
                     sum(1 for members in groups.values() for member in members if member[0] == kind and member[6] not in used))
                    for (kind, (master, _)), (_, _, _, placed) in zip(mix.items(), by_master)]
    left_by_group = [(f"g{group}", *location[1:3]) + tuple(
                         sum(1 for member in members if member[0] == kind and member[6] not in used) for kind in mix)
                     for (group, members), location in zip(sorted(groups.items()), locations)]
    if stitched:
        text = (f"The change connects {len(rows)} of the {spares} spare cells in the routed layout of the "
                f"area-reduced derivative of ``slsc``, and {spares - len(rows)} are left. A used spare keeps its "
                "master and place, and a used spare flop its clock and its place on its scan chain. A spare "
                "that is left keeps its inputs tied and its output open, or, for a flop, on its chain.")
    elif used_by:
        counts = " and ".join(f"{sum(1 for name in used_by if used_by[name] == change)} by {change}"
                              for change in arguments.change)
        text = (f"The changes connect {len(rows)} of the {spares} spare cells in the routed layout of the "
                f"160 MHz speed grade of ``slsc``, {counts}, and {spares - len(rows)} are left. A used spare keeps "
                "its master and place, and a spare that is left keeps its inputs tied low and its output open.")
    else:
        text = (f"The change connects {len(rows)} of the {spares} spare cells in the routed layout of the "
                f"160 MHz speed grade of ``slsc``, and {spares - len(rows)} are left. A used spare keeps its master "
                "and place, and a spare that is left keeps its inputs tied low and its output open.")
    summary = textwrap.fill(text, 76, break_on_hyphens=False)
    page = f""".. generated by flow/spare_list.py from the routed layout and its list of used spares, do not edit

{arguments.title}
{"=" * len(arguments.title)}

{summary}

Used spares
-----------

{table(("Group", "Kind", "Spare", "Master", "Function") + (("Change",) if used_by else ()), rows) if rows else "No spare is used."}

Spares left by kind
-------------------

{table(("Kind", "Master", "Placed", "Used", "Left"), left_by_kind)}

Spares left by group
--------------------

The count of each kind left in a group is given next to the group's centre,
in die coordinates with the origin at the lower left corner of the die.

{table(("Group", "x (um)", "y (um)") + tuple(mix), left_by_group)}
"""
Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.target).write_text(page)
print(f"spare list: {spares} cells in {len(groups)} groups written to {arguments.target}")
