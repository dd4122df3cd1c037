import argparse
import datetime
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

PICO = 1e-12
STATE_PINS = ("MEN", "WEN", "REN")


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    return path


# liberty
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tree(path):
    text = need(path).read_text(errors="replace").replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    tokens = [token for token in tokens if not token.startswith("/*")]
    position = 0

    def arguments():
        nonlocal position
        words, current = [], ""
        while tokens[position] != ")":
            token = tokens[position]
            if token == ",":
                words.append(current)
                current = ""
            else:
                current += token.strip('"')
            position += 1
        words.append(current)
        position += 1
        return [word for word in words if word]

    def group_body(outermost=False):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return attributes, groups
            if name == ";":
                position += 1
                continue
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
            elif following == "(":
                position += 2
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    groups.append({"type": name, "args": args, "attributes": inner_attributes, "groups": inner_groups})
                else:
                    attributes.setdefault(name, args)
            else:
                raise InputError(f"{path}: cannot parse the Liberty near '{' '.join(tokens[position:position + 6])}'")
        if not outermost:
            raise InputError(f"{path}: the Liberty ends inside a group")
        return attributes, groups

    attributes, groups = group_body(outermost=True)
    libraries = [group for group in groups if group["type"] == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: no single library group")
    return libraries[0]


def scalar(group, path):
    if group["args"] and group["args"][0] != "scalar":
        raise InputError(f"{path}: {group['type']} with a table ({group['args'][0]}) is not read here")
    values = group["attributes"].get("values")
    if not values or len(values) != 1:
        raise InputError(f"{path}: {group['type']} without one scalar value")
    return float(values[0])


def pin_groups(group):
    for inner in group["groups"]:
        if inner["type"] == "pin":
            yield inner
        elif inner["type"] == "bus":
            yield from pin_groups(inner)


def read_macro_liberty(path):
    library = liberty_tree(path)
    units = library["attributes"]
    if units.get("capacitive_load_unit") != ["1", "pf"] or units.get("voltage_unit") != "1V":
        raise InputError(f"{path}: internal power is read as pJ, which needs 1 pF and 1 V units")
    leakage_scale = {"1nW": 1e-9, "1pW": 1e-12, "1uW": 1e-6}.get(units.get("leakage_power_unit"))
    if leakage_scale is None:
        raise InputError(f"{path}: leakage unit {units.get('leakage_power_unit')} is not read here")
    cells = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        pins = defaultdict(list)
        for pin in pin_groups(cell):
            base = re.sub(r"\[.*\]$", "", pin["args"][0])
            for power in pin["groups"]:
                if power["type"] != "internal_power":
                    continue
                energies = {inner["type"]: scalar(inner, path) for inner in power["groups"]}
                if set(energies) - {"rise_power", "fall_power"}:
                    raise InputError(f"{path}: {base} has internal power of another kind")
                when = power["attributes"].get("when")
                pins[base].append((parse_when(when, path) if when else None, when,
                                   energies.get("rise_power", 0.0), energies.get("fall_power", 0.0)))
        leakage = float(cell["attributes"].get("cell_leakage_power", "0")) * leakage_scale
        cells[cell["args"][0]] = {"pins": dict(pins), "leakage_w": leakage}
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


def read_cell_kinds(path):
    library = liberty_tree(path)
    kinds = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        inner = {group["type"] for group in cell["groups"]}
        if "clock_gating_integrated_cell" in cell["attributes"]:
            kind = "gate"
        elif inner & {"ff", "latch", "ff_bank", "latch_bank"}:
            kind = "flop"
        else:
            kind = "logic"
        pins = list(pin_groups(cell))
        kinds[cell["args"][0]] = {
            "kind": kind,
            "clock": {pin["args"][0] for pin in pins if pin["attributes"].get("clock") == "true"},
            "gate_out": {pin["args"][0] for pin in pins if pin["attributes"].get("clock_gate_out_pin") == "true"},
        }
    return kinds


# when expressions
def parse_when(text, path):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() == "|":
            take()
            node = ("or", node, both())
        return node

    def both():
        node = unary()
        while peek() == "&":
            take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take() if peek() else None
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = either()
            if take() != ")":
                raise InputError(f"{path}: unbalanced when '{text}'")
            return node
        if token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            return ("pin", token)
        raise InputError(f"{path}: cannot parse when '{text}'")

    node = either()
    if peek() is not None:
        raise InputError(f"{path}: cannot parse when '{text}'")
    return node


def when_pins(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(when_pins(child) for child in node[1:]))


# Sign-off's rule: each pin is taken as independent of the others, so a
# state's weight is the product of its pins' duties.
def when_duty(node, duties):
    kind = node[0]
    if kind == "pin":
        if node[1] not in duties:
            raise InputError(f"no duty for {node[1]}")
        return duties[node[1]]
    if kind == "not":
        return 1.0 - when_duty(node[1], duties)
    left, right = when_duty(node[1], duties), when_duty(node[2], duties)
    return left * right if kind == "and" else left + right - left * right


def when_value(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not when_value(node[1], values)
    left, right = when_value(node[1], values), when_value(node[2], values)
    return (left and right) if kind == "and" else (left or right)


# sign-off's run
def read_instances(path):
    rows = {}
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header '{lines[0]}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                           "leakage": values[2], "total": values[3]}
    return rows


def read_report(path):
    report = json.loads(need(path).read_text())
    figures = report.get("figures", {})
    names = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
             "combinational_power_mw", "workload_ns", "period_core_clk_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    for key in ("name", "verdict"):
        if not isinstance(report.get(key), str):
            raise InputError(f"{path}: no {key}")
    return report


def read_figures(path):
    return read_report(path)["figures"]


def read_activity(path, instances):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    wanted = {name: {} for name in instances}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse '{line[:80]}'")
        name = match[1].replace("\\", "")
        owner, _, pin = name.rpartition(".")
        if owner in wanted:
            base = re.sub(r"\[\d+\]$", "", pin)
            density, duty = float(match[2]), float(match[3])
            held = wanted[owner].setdefault(base, [0.0, 0.0, 0])
            held[0] += density
            held[1] += duty
            held[2] += 1
    activity = {}
    for owner, pins in wanted.items():
        if not pins:
            raise InputError(f"{path}: no activity for {owner}")
        activity[owner] = {base: (density, duty / bits) for base, (density, duty, bits) in pins.items()}
    return activity


# bench counts
ACCESS = re.compile(r"ACCESS (\S+) port (\w+) cycles (\d+) window_ns ([\d.]+) states((?: \d+){8})$")
PIN = re.compile(r"PIN (\S+) (\w+) (\d+) (\d+) (\d+)$")
GATE = re.compile(r"GATE (\S+) (\d+) (\d+)$")


def read_counts(path, scope):
    text = need(path).read_text(errors="replace")
    lines = text.splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise InputError(f"{path}: the bench run did not pass")
    macros, gates = {}, {}

    def owner(name):
        if not name.startswith(scope + "."):
            raise InputError(f"{path}: {name} is outside {scope}")
        return name[len(scope) + 1:].rpartition(".")[0]

    for number, line in enumerate(lines, 1):
        word = line.split(" ", 1)[0]
        if word not in ("ACCESS", "PIN", "GATE"):
            continue
        match = {"ACCESS": ACCESS, "PIN": PIN, "GATE": GATE}[word].match(line.strip())
        if not match:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        if word == "GATE":
            gates[owner(match[1])] = (int(match[2]), int(match[3]))
            continue
        macro = macros.setdefault(owner(match[1]), {"ports": {}, "pins": {}})
        if word == "ACCESS":
            macro["ports"][match[2]] = {"cycles": int(match[3]), "window_ns": float(match[4]),
                                        "states": [int(value) for value in match[5].split()]}
        else:
            macro["pins"][match[2]] = (int(match[3]), int(match[4]), int(match[5]))
    if not macros:
        raise InputError(f"{path}: no access counts")
    for name, macro in macros.items():
        for port in macro["ports"]:
            found = [pin for pin in macro["pins"] if pin.startswith(port + "_")]
            if len(found) != 15:
                raise InputError(f"{path}: {name} port {port} has {len(found)} pin counts, not 15")
    return macros, gates


def window_of(macro):
    windows = {(port["cycles"], port["window_ns"]) for port in macro["ports"].values()}
    if len(windows) != 1:
        raise InputError(f"ports of one macro ran over different windows: {sorted(windows)}")
    return windows.pop()


def count_activity(macro):
    cycles, window_ns = window_of(macro)
    seconds = window_ns * 1e-9
    activity = {}
    for pin, (toggles_on, toggles_off, high) in macro["pins"].items():
        activity[pin] = ((toggles_on + toggles_off) / seconds, high / cycles)
    for port in macro["ports"]:
        activity[port + "_CLK"] = (2 * cycles / seconds, 0.5)
    return activity


# readings of one macro's internal power, in W
def duty_reading(cell, activity, name, parts=None):
    duties = {pin: duty for pin, (density, duty) in activity.items()}
    total, clock = 0.0, 0.0
    for pin, groups in cell["pins"].items():
        energy_groups = [group for group in groups if group[2] or group[3]]
        if not energy_groups:
            continue
        if pin not in activity:
            raise InputError(f"{name}: no activity for {pin}")
        density = activity[pin][0]
        for when, text, rise, fall in energy_groups:
            weight = when_duty(when, duties) if when else 1.0
            power = (rise + fall) / 2 * weight * density * PICO
            total += power
            port_clock = pin.endswith("_CLK") and "BIST" not in pin
            if port_clock:
                clock += power
            if parts is not None:
                parts[part_key(pin, text) if port_clock else pin] += power
    return total, clock


def state_reading(cell, macro, name, parts=None):
    cycles, window_ns = window_of(macro)
    seconds = window_ns * 1e-9
    energy, clock = 0.0, 0.0
    shares = defaultdict(float)
    for port, counted in macro["ports"].items():
        clock_pin = port + "_CLK"
        state_names = [f"{port}_{pin}" for pin in STATE_PINS]
        for index, times in enumerate(counted["states"]):
            values = {pin: bool(index >> (2 - bit) & 1) for bit, pin in enumerate(state_names)}
            for when, text, rise, fall in cell["pins"].get(clock_pin, []):
                if when is not None and not when_pins(when) <= set(state_names):
                    raise InputError(f"{name}: {clock_pin} state '{text}' names other pins")
                if when is None or when_value(when, values):
                    clock += times * (rise + fall)
                    shares[part_key(clock_pin, text)] += times * (rise + fall)
    energy += clock
    for pin, (toggles_on, toggles_off, high) in macro["pins"].items():
        enable = pin.split("_", 1)[0] + "_MEN"
        for when, text, rise, fall in cell["pins"].get(pin, []):
            if not (rise or fall) or not (toggles_on or toggles_off):
                continue
            if when is None:
                share = (toggles_on + toggles_off) * (rise + fall) / 2
            elif when_pins(when) == {enable}:
                share = (toggles_on * when_value(when, {enable: True})
                         + toggles_off * when_value(when, {enable: False})) * (rise + fall) / 2
            else:
                raise InputError(f"{name}: {pin} toggles under '{text}', which the counts cannot split")
            energy += share
            shares[pin] += share
    if parts is not None:
        for key, share in shares.items():
            parts[key] += share * PICO / seconds
    return energy * PICO / seconds, clock * PICO / seconds


def part_key(pin, text):
    return f"{pin} {' '.join(text.split())}" if text else pin


def cycle_kind(enable, write, read):
    if not enable or not (write or read):
        return "idle or deselected"
    if write and read:
        return "write with read"
    return "write" if write else "read"


# A clock state is named by the access it stands for. A state with the
# enable low is a deselected cycle whatever the other enables are.
def access_kind(when, port, text):
    names = [f"{port}_{pin}" for pin in STATE_PINS]
    kinds = set()
    for index in range(8):
        values = {pin: bool(index >> (2 - bit) & 1) for bit, pin in enumerate(names)}
        if when_value(when, values):
            kinds.add(cycle_kind(*(values[pin] for pin in names)))
    if len(kinds) != 1:
        raise InputError(f"the clock state '{text}' stands for {len(kinds)} kinds of cycle")
    return kinds.pop()


# groups of sign-off's instance table
def group_of(name, row, kinds, macros):
    if row["cell"] in macros:
        return "rings" if name.startswith("u_window.") else "banks"
    kind = kinds.get(row["cell"], {"kind": "logic"})["kind"]
    if kind == "gate" or name.startswith(("clkbuf_", "clkload")) or "clk_delay" in name:
        return "clock tree"
    if kind == "flop":
        return "flops"
    return "logic"


GROUPS = ("banks", "rings", "flops", "clock tree", "logic")


def group_sums(instances, kinds, macros):
    sums = dict.fromkeys(GROUPS, 0.0)
    for name, row in instances.items():
        sums[group_of(name, row, kinds, macros)] += row["total"]
    return sums


def check_groups(sums, figures, path):
    pairs = (("macro_power_mw", sums["banks"] + sums["rings"]), ("sequential_power_mw", sums["flops"]),
             ("clock_power_mw", sums["clock tree"]), ("combinational_power_mw", sums["logic"]),
             ("power_mw", sum(sums.values())))
    for figure, value in pairs:
        if abs(value * 1e3 - figures[figure]) > 0.005 * figures[figure] + 1e-3:
            raise InputError(f"{path}: groups give {value * 1e3:.3f} mW against sign-off's {figure} "
                             f"{figures[figure]:.3f}; the grouping does not follow sign-off's")


# synthesis
# Registers of a flat netlist, each with the clock gate that drives its
# clock pin, named by the gate's wrapper instance as the bench counts it.
def read_netlist_registers(path, kinds):
    text = need(path).read_text()
    blocks = re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*\n(.*?)\);", text, re.M | re.S)
    if not blocks:
        raise InputError(f"{path}: no cell instance")
    gate_nets, flops = {}, {}
    for cell, name, body in blocks:
        kind = kinds.get(cell)
        if kind is None or kind["kind"] == "logic":
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if kind["kind"] == "gate":
            for pin in kind["gate_out"]:
                if pin in pins:
                    gate_nets[pins[pin]] = name.rpartition(".")[0]
        else:
            clocks = [pins[pin] for pin in kind["clock"] if pin in pins]
            if len(clocks) != 1:
                raise InputError(f"{path}: register {name} has no single clock pin")
            flops[name] = clocks[0]
    if not flops:
        raise InputError(f"{path}: no register")
    return {name: {"source": re.sub(r"\$.*$", "", name), "gate": gate_nets.get(net)} for name, net in flops.items()}


def register_stem(source):
    return re.sub(r"\[\d+\]$", "", re.sub(r"g_lane\[\d+\]", "g_lane[*]", source))


def bench_rows(path):
    match = re.search(r"^test workload: (\d+) pixels", need(path).read_text(errors="replace"), re.M)
    if not match:
        raise InputError(f"{path}: no pixel count of the workload")
    return int(match[1])


# Clock edges reach a register only while its gate is enabled, and every
# clock gate's own clock pin every cycle.
def clock_edges(registers, gates):
    edges = len(gates)
    for name, register in registers.items():
        if register["gate"] is None:
            edges += 1
            continue
        if register["gate"] not in gates:
            raise InputError(f"no enable count for the clock gate {register['gate']} of {name}")
        enabled, cycles = gates[register["gate"]]
        edges += enabled / cycles
    return edges


# text
def mw(value):
    return f"{value * 1e3:.2f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def macro_order(name):
    return (not name.startswith("u_window."), name)


def build(args):
    run = Path(args.run)
    instances = read_instances(run / "power" / "instances.tsv")
    figures = read_figures(run / "report.json")
    period_ns = figures["period_core_clk_ns"]
    kinds = read_cell_kinds(args.stdcells)
    macros = {}
    for path in args.liberty:
        macros.update(read_macro_liberty(path))
    if args.new_cell not in macros:
        raise InputError(f"no Liberty given for {args.new_cell}")
    unknown = sorted({row["cell"] for row in instances.values() if row["cell"].startswith("RM_")} - set(macros))
    if unknown:
        raise InputError(f"no Liberty given for {', '.join(unknown)}")
    macro_instances = {name: row for name, row in instances.items() if row["cell"] in macros}
    if not macro_instances:
        raise InputError(f"{run}: no macro in the instance table")

    counts_released, gates_released = read_counts(args.counts_released, args.scope)
    counts_new, gates_new = read_counts(args.counts_new, args.scope)
    for name in counts_released:
        if name not in macro_instances:
            raise InputError(f"sign-off's instance table has no {name}, which the bench counted")
    for name in macro_instances:
        if name not in counts_released:
            raise InputError(f"{args.counts_released}: no counts for {name}")
    if sorted(counts_new) != sorted(counts_released):
        raise InputError(f"{args.counts_new}: the macros counted differ from the released ones")
    sums = group_sums(instances, kinds, macros)
    check_groups(sums, figures, run / "report.json")
    activity = read_activity(run / "activity" / "activity.tcl", macro_instances)
    cycles, window_ns = window_of(counts_released[next(iter(macro_instances))])
    if abs(window_ns - figures["workload_ns"]) > period_ns:
        raise InputError(f"the bench ran {window_ns} ns against sign-off's workload of {figures['workload_ns']} ns")
    rows_released, rows_new = bench_rows(args.counts_released), bench_rows(args.counts_new)
    cells_new = {name: (args.new_cell if not name.startswith("u_window.") else macro_instances[name]["cell"])
                 for name in counts_new}

    def per_cycle(power):
        return power * period_ns * 1e-9 / PICO

    # sign-off's rule, recomputed
    readings, rule_rows = {}, []
    for name in sorted(macro_instances, key=macro_order):
        row = macro_instances[name]
        cell = macros[row["cell"]]
        if abs(cell["leakage_w"] - row["leakage"]) > 1e-3 * row["leakage"] + 1e-12:
            raise InputError(f"{name}: Liberty leakage {cell['leakage_w']} W against sign-off's {row['leakage']} W")
        duty, duty_clock = duty_reading(cell, activity[name], name)
        counted, _ = duty_reading(cell, count_activity(counts_released[name]), name)
        states, state_clock = state_reading(cell, counts_released[name], name)
        readings[name] = {"internal": row["internal"], "duty": duty, "counted": counted, "states": states,
                          "duty_clock": duty_clock, "state_clock": state_clock,
                          "other": row["switching"] + row["leakage"], "switching": row["switching"]}
        rule_rows.append([f"``{name}``", f"{row['internal'] * 1e3:.3f}", f"{duty * 1e3:.3f}",
                          f"{100 * (duty / row['internal'] - 1):+.3f}%", f"{counted * 1e3:.3f}", f"{states * 1e3:.3f}"])
    worst = max(abs(value["duty"] / value["internal"] - 1) for value in readings.values())
    if worst > args.tolerance:
        raise InputError(f"the pin-duty rule misses sign-off's macro power by {100 * worst:.2f}%")
    worst_counted = max(abs(value["counted"] / value["internal"] - 1) for value in readings.values())
    if worst_counted > args.tolerance:
        raise InputError(f"the bench counts miss sign-off's activity: {100 * worst_counted:.2f}% on a macro")

    def state_table(name):
        cell = macros[macro_instances[name]["cell"]]
        duties = {pin: duty for pin, (_, duty) in activity[name].items()}
        rows = []
        for port, counted in counts_released[name]["ports"].items():
            names = [f"{port}_{pin}" for pin in STATE_PINS]
            for when, text, rise, fall in cell["pins"][port + "_CLK"]:
                if not rise + fall:
                    continue
                times = sum(number for index, number in enumerate(counted["states"])
                            if when_value(when, {pin: bool(index >> (2 - bit) & 1) for bit, pin in enumerate(names)}))
                weight, share = when_duty(when, duties), times / counted["cycles"]
                rows.append([f"``{' '.join(text.split())}``", f"{rise + fall:.2f}", f"{weight:.4f}", f"{share:.4f}",
                             f"{weight * (rise + fall):.2f}", f"{share * (rise + fall):.2f}"])
        return rows

    bank_names = [name for name in sorted(macro_instances, key=macro_order) if not name.startswith("u_window.")]
    ring_names = [name for name in sorted(macro_instances, key=macro_order) if name.startswith("u_window.")]
    released_states = {"banks": sum(readings[name]["states"] + readings[name]["other"] for name in bank_names),
                       "rings": sum(readings[name]["states"] + readings[name]["other"] for name in ring_names)}
    total_released = sum(sums.values())
    total_states = total_released - sums["banks"] - sums["rings"] + released_states["banks"] + released_states["rings"]

    # new derivative's macros
    new_readings = {}
    for name, macro in counts_new.items():
        cell = macros[cells_new[name]]
        duty, duty_clock = duty_reading(cell, count_activity(macro), name)
        states, state_clock = state_reading(cell, macro, name)
        new_readings[name] = {"duty": duty, "states": states, "duty_clock": duty_clock, "state_clock": state_clock,
                              "other": readings[name]["switching"] + cell["leakage_w"]}
    new_macros = {}
    for group, names in (("banks", bank_names), ("rings", ring_names)):
        new_macros[group] = (sum(new_readings[name]["duty"] + new_readings[name]["other"] for name in names),
                             sum(new_readings[name]["states"] + new_readings[name]["other"] for name in names))

    # both synthesized netlists on the workload
    estimate_released = read_instances(args.estimate_released)
    estimate_new = read_instances(args.estimate_new)
    sums_released = group_sums(estimate_released, kinds, macros)
    sums_new = group_sums(estimate_new, kinds, macros)
    checks = []
    for label, table, own in (("released", estimate_released, {name: readings[name]["internal"] for name in readings}),
                              ("new", estimate_new, {name: new_readings[name]["duty"] for name in new_readings})):
        for name, value in own.items():
            if name not in table:
                raise InputError(f"the {label} synthesis estimate has no {name}")
            difference = table[name]["internal"] / value - 1
            if abs(difference) > args.tolerance:
                raise InputError(f"the router's timer reads {name} of the {label} netlist {100 * difference:+.2f}% "
                                 f"from the pin-duty rule")
            checks.append(abs(difference))
    registers_released = read_netlist_registers(args.netlist_released, kinds)
    registers_new = read_netlist_registers(args.netlist_new, kinds)
    for label, registers, table in (("released", registers_released, estimate_released),
                                    ("new", registers_new, estimate_new)):
        missing = [name for name in registers if name not in table]
        if missing:
            raise InputError(f"the {label} synthesis estimate has no register {missing[0]}")

    stems = defaultdict(lambda: {"added": 0, "removed": 0, "power": 0.0})
    for name, register in registers_released.items():
        if name not in registers_new:
            stem = stems[register_stem(register["source"])]
            stem["removed"] += 1
            stem["power"] -= estimate_released[name]["total"]
    for name, register in registers_new.items():
        if name not in registers_released:
            stem = stems[register_stem(register["source"])]
            stem["added"] += 1
            stem["power"] += estimate_new[name]["total"]
    added = sum(stem["added"] for stem in stems.values())
    removed = sum(stem["removed"] for stem in stems.values())
    flops_change = sums_new["flops"] - sums_released["flops"]
    gates_change = sums_new["clock tree"] - sums_released["clock tree"]
    logic_change = sums_new["logic"] - sums_released["logic"]
    flops_scale = sums["flops"] / sums_released["flops"]
    logic_scale = sums["logic"] / sums_released["logic"]
    tree_scale = clock_edges(registers_new, gates_new) / clock_edges(registers_released, gates_released)
    new_groups = {
        "flops": sums["flops"] + flops_change * flops_scale,
        "clock tree": sums["clock tree"] * tree_scale,
        "logic": sums["logic"] + logic_change * logic_scale,
    }
    new_logic = sum(new_groups[group] - sums[group] for group in new_groups)
    mean_register = (sums["flops"] + sums["clock tree"]) / len(registers_released)
    total_new_duty = new_macros["banks"][0] + new_macros["rings"][0] + sum(new_groups.values())
    total_new_states = new_macros["banks"][1] + new_macros["rings"][1] + sum(new_groups.values())

    # new derivative's sign-off run
    new_run = Path(args.new_run)
    measured = read_instances(new_run / "power" / "instances.tsv")
    new_report = read_report(new_run / "report.json")
    new_figures = new_report["figures"]
    written = datetime.datetime.fromtimestamp((new_run / "report.json").stat().st_mtime, datetime.timezone.utc)
    unknown = sorted({row["cell"] for row in measured.values() if row["cell"].startswith("RM_")} - set(macros))
    if unknown:
        raise InputError(f"{new_run}: no Liberty given for {', '.join(unknown)}")
    measured_macros = {name: row for name, row in measured.items() if row["cell"] in macros}
    for name in sorted(counts_new, key=macro_order):
        if name not in measured_macros:
            raise InputError(f"{new_run}: the instance table has no {name}, which the bench counted")
        if measured_macros[name]["cell"] != cells_new[name]:
            raise InputError(f"{new_run}: {name} is {measured_macros[name]['cell']}, not {cells_new[name]}")
    for name in measured_macros:
        if name not in counts_new:
            raise InputError(f"{args.counts_new}: no counts for {name} of {new_run}")
    if new_figures["period_core_clk_ns"] != period_ns:
        raise InputError(f"{new_run}: clock period {new_figures['period_core_clk_ns']} ns against {period_ns} ns")
    new_window = window_of(counts_new[next(iter(measured_macros))])[1]
    if abs(new_window - new_figures["workload_ns"]) > period_ns:
        raise InputError(f"the bench ran {new_window} ns against the workload of {new_figures['workload_ns']} ns "
                         f"in {new_run}")
    measured_sums = group_sums(measured, kinds, macros)
    check_groups(measured_sums, new_figures, new_run / "report.json")
    measured_activity = read_activity(new_run / "activity" / "activity.tcl", measured_macros)

    # sign-off's rule on the new run, and the counts on the same cells
    measured_readings, measured_rows = {}, []
    duty_parts, state_parts = defaultdict(float), defaultdict(float)
    for name in sorted(measured_macros, key=macro_order):
        row = measured_macros[name]
        cell = macros[row["cell"]]
        if abs(cell["leakage_w"] - row["leakage"]) > 1e-3 * row["leakage"] + 1e-12:
            raise InputError(f"{new_run}: {name} has Liberty leakage {cell['leakage_w']} W against sign-off's "
                             f"{row['leakage']} W")
        bank = name in bank_names
        duty, _ = duty_reading(cell, measured_activity[name], name, duty_parts if bank else None)
        states, _ = state_reading(cell, counts_new[name], name, state_parts if bank else None)
        counted = new_readings[name]["duty"]
        measured_readings[name] = {"duty": duty, "counted": counted, "states": states,
                                   "other": row["switching"] + row["leakage"]}
        measured_rows.append([f"``{name}``", f"{row['internal'] * 1e3:.3f}", f"{duty * 1e3:.3f}",
                              f"{100 * (duty / row['internal'] - 1):+.3f}%", f"{counted * 1e3:.3f}",
                              f"{states * 1e3:.3f}"])
        print(f"reproduction {new_run} {name}: sign-off {row['internal'] * 1e3:.4f} mW, pin-duty rule "
              f"{duty * 1e3:.4f} mW ({100 * (duty / row['internal'] - 1):+.4f}%), rule on the bench counts "
              f"{counted * 1e3:.4f} mW ({100 * (counted / row['internal'] - 1):+.4f}%)")
    measured_worst = max(abs(measured_readings[name]["duty"] / measured_macros[name]["internal"] - 1)
                         for name in measured_macros)
    if measured_worst > args.tolerance:
        raise InputError(f"the pin-duty rule misses sign-off's macro power in {new_run} by {100 * measured_worst:.2f}%")
    measured_counted = max(abs(measured_readings[name]["counted"] / measured_macros[name]["internal"] - 1)
                           for name in measured_macros)
    if measured_counted > args.tolerance:
        raise InputError(f"the bench counts of the new RTL miss the activity of {new_run}: "
                         f"{100 * measured_counted:.2f}% on a macro")

    measured_groups = {group: (measured_sums[group], measured_sums[group]) for group in GROUPS}
    for group, names in (("banks", bank_names), ("rings", ring_names)):
        cycle_accurate = sum(measured_readings[name]["states"] + measured_readings[name]["other"] for name in names)
        measured_groups[group] = (measured_sums[group], cycle_accurate)
    measured_total = sum(measured_sums.values())
    measured_total_states = sum(pair[1] for pair in measured_groups.values())

    # the new banks' figure by state and pin
    kind_of = {}
    for when, text, rise, fall in macros[args.new_cell]["pins"]["A_CLK"]:
        kind_of[part_key("A_CLK", text)] = access_kind(when, "A", text)
    split = {kind: [0.0, 0.0, 0] for kind in ("read", "write", "write with read", "idle or deselected")}
    pins_split = defaultdict(lambda: [0.0, 0.0])
    for parts, column in ((duty_parts, 0), (state_parts, 1)):
        for key, power in parts.items():
            if key in kind_of:
                split[kind_of[key]][column] += power
            elif key.startswith("A_CLK "):
                raise InputError(f"no access kind for the state '{key}'")
            else:
                pins_split[key][column] += power
    for name in bank_names:
        for index, times in enumerate(counts_new[name]["ports"]["A"]["states"]):
            split[cycle_kind(index & 4, index & 2, index & 1)][2] += times
    bank_switching = sum(measured_macros[name]["switching"] for name in bank_names)
    bank_leakage = sum(measured_macros[name]["leakage"] for name in bank_names)
    split_total = (sum(value[0] for value in split.values()) + sum(value[0] for value in pins_split.values())
                   + bank_switching + bank_leakage)
    if abs(split_total / measured_sums["banks"] - 1) > args.tolerance:
        raise InputError(f"the split of the new banks gives {split_total * 1e3:.3f} mW against sign-off's "
                         f"{measured_sums['banks'] * 1e3:.3f} mW")
    bank_cycles = sum(window_of(counts_new[name])[0] for name in bank_names)

    # the banks' energy by access
    def state_energy(cell, state):
        values = {f"A_{pin}": bool(state >> (2 - bit) & 1) for bit, pin in enumerate(STATE_PINS)}
        return sum(rise + fall for when, _, rise, fall in cell["pins"]["A_CLK"] if when_value(when, values))

    old_cell, new_cell = macros[macro_instances[bank_names[0]]["cell"]], macros[args.new_cell]
    old_read, old_write = state_energy(old_cell, 0b101), state_energy(old_cell, 0b110)
    new_read, new_write = state_energy(new_cell, 0b101), state_energy(new_cell, 0b110)
    phantom = state_energy(new_cell, 0b111)

    def accesses(counts, names):
        reads = writes = 0
        for name in names:
            for values in counts[name]["ports"].values():
                reads += values["states"][0b101] + values["states"][0b111]
                writes += values["states"][0b110] + values["states"][0b111]
        return reads, writes

    old_reads, old_writes = accesses(counts_released, bank_names)
    new_reads, new_writes = accesses(counts_new, bank_names)
    old_row = old_writes / rows_released * (old_read + old_write)
    new_row = new_writes / rows_new * (new_read + new_write)

    # other drives of the enables
    def drive_reading(choose):
        total = 0.0
        for name in bank_names:
            macro = counts_new[name]
            cycles_here, window_here = window_of(macro)
            states = macro["ports"]["A"]["states"]
            read = (states[0b101] + states[0b111]) / cycles_here
            write = (states[0b110] + states[0b111]) / cycles_here
            access = sum(states[index] for index in (0b101, 0b110, 0b111)) / cycles_here
            duties = dict(zip(("A_MEN", "A_WEN", "A_REN"), choose(access, write, read)))
            energy = sum((rise + fall) * when_duty(when, duties) for when, _, rise, fall in new_cell["pins"]["A_CLK"])
            total += energy * cycles_here / (window_here * 1e-9) * PICO
        return total

    drives = [
        ("``A_MEN`` on an access, ``A_WEN`` on a write, ``A_REN`` on a read (as built)",
         lambda access, write, read: (access, write, read)),
        ("``A_REN`` high but on a write", lambda access, write, read: (access, write, 1 - write)),
        ("``A_WEN`` high but on a read", lambda access, write, read: (access, 1 - read, read)),
        ("``A_MEN`` tied high", lambda access, write, read: (1.0, write, read)),
    ]
    drive_rows = [[label, mw(drive_reading(choose))] for label, choose in drives]
    as_built = drive_reading(drives[0][1])
    if abs(as_built / sum(new_readings[name]["duty_clock"] for name in bank_names) - 1) > 1e-6:
        raise InputError("the drive table does not repeat the banks' clock states")

    # banks by part
    def parts(reading, names):
        clock = sum(reading[name]["duty_clock"] for name in names), sum(reading[name]["state_clock"] for name in names)
        internal = sum(reading[name]["duty"] for name in names), sum(reading[name]["states"] for name in names)
        return clock, (internal[0] - clock[0], internal[1] - clock[1])

    old_parts, new_parts = parts(readings, bank_names), parts(new_readings, bank_names)

    # states of the new banks' clock pins, summed over the banks
    def new_state_rows():
        rows = defaultdict(lambda: [0.0, 0.0])
        for name in bank_names:
            macro = counts_new[name]
            cycles_here, window_here = window_of(macro)
            duties = {pin: duty for pin, (_, duty) in count_activity(macro).items()}
            states = macro["ports"]["A"]["states"]
            for when, text, rise, fall in new_cell["pins"]["A_CLK"]:
                if not rise + fall:
                    continue
                times = sum(number for index, number in enumerate(states)
                            if when_value(when, {f"A_{pin}": bool(index >> (2 - bit) & 1)
                                                 for bit, pin in enumerate(STATE_PINS)}))
                key = " ".join(text.split())
                rows[key][0] += (rise + fall) * when_duty(when, duties) * cycles_here / (window_here * 1e-9) * PICO
                rows[key][1] += (rise + fall) * times / (window_here * 1e-9) * PICO
        return [[f"``{key}``", mw(duty), mw(states)] for key, (duty, states) in rows.items()]

    def paragraph(text):
        return textwrap.wrap(" ".join(text.split()), 100, break_on_hyphens=False, break_long_words=False) + [""]

    clock_duty = per_cycle(sum(value["duty_clock"] for value in readings.values()))
    clock_states = per_cycle(sum(value["state_clock"] for value in readings.values()))
    internal_duty = per_cycle(sum(value["duty"] for value in readings.values()))
    internal_states = per_cycle(sum(value["states"] for value in readings.values()))

    lines = ["Power readings", "==============", ""]
    lines += paragraph(f"""
        The figures come from sign-off run ``{run}`` of the area-reduced derivative (ECO C's RTL),
        from sign-off run ``{new_run}`` of the low-power derivative (configuration
        ``{new_report['name']}``, verdict {new_report['verdict']}, report written
        {written:%Y-%m-%d %H:%M} UTC) and from ``{args.command}`` (build folder ``{args.build}``), which
        reads both runs. That target runs the workload
        (``test=workload``, ``cases=eco``) on ECO C's RTL and on the low-power derivative's RTL,
        synthesizes both, and simulates both netlists on the same workload. Each bench run counts, at
        every rising edge of a macro's clock, the state of its enables and the toggles of its inputs,
        over the whole run as sign-off's activity does ({cycles} cycles, {window_ns:.3f} ns at
        {period_ns} ns). All figures are at the typical corner.""")
    lines += ["Sign-off's rule", "---------------", ""]
    lines += paragraph("""
        Sign-off reads a macro's internal power from its typical Liberty file. Each ``internal_power``
        group of an input pin is charged its mean rise and fall energy at the pin's toggle rate, and a
        group with a ``when`` is weighted by the probability of its condition, computed from each
        pin's duty as if the pins were independent. ``A & B`` therefore weighs the product of the two
        duties, and ``!A`` one less the duty. The clock pin toggles twice a cycle, so each of its
        states costs its rise and fall energy once a cycle, times that weight. The joint state of the
        enables is never read. A state that needs two enables driven by one net weighs the product of
        their duties, not their common duty, and a state that never occurs is charged whenever each
        of its pins is high part of the time. The output nets' switching power and the Liberty
        leakage are added.""")
    lines += paragraph(f"""
        Applied to the activity and Liberty files of sign-off run ``{run}`` (the area-reduced
        derivative), the rule gives every macro's internal power within {100 * worst:.3f}% of sign-off's instance table. Applied to the bench counts it
        gives the fifth column, within {100 * worst_counted:.3f}%, so the counts are sign-off's activity.
        The last column charges every counted cycle the energy of the state it was in (the
        cycle-accurate reading).""")
    lines += list_table(["Instance", "Sign-off internal (mW)", "Pin-duty rule (mW)", "Difference",
                         "Rule on bench counts (mW)", "Cycle-accurate (mW)"], rule_rows)
    lines += paragraph(f"""
        The rule gives every macro of the low-power derivative within {100 * measured_worst:.3f}% of
        the instance table of sign-off run ``{new_run}``, and the counts on the new RTL give it within
        {100 * measured_counted:.3f}%. The target fails if either is off by more than
        {100 * args.tolerance:g}%.""")
    lines += list_table(["Instance", "Sign-off internal (mW)", "Pin-duty rule (mW)", "Difference",
                         "Rule on bench counts (mW)", "Cycle-accurate (mW)"], measured_rows)
    for label, name in (("bank", bank_names[0]), ("ring", ring_names[0])):
        lines += [f"Clock states of the {label} ``{name}``, in pJ a cycle:", ""]
        lines += list_table(["State", "Liberty energy (pJ)", "Weight by duties", "Share of cycles",
                             "Sign-off (pJ)", "Cycle-accurate (pJ)"], state_table(name))
    lines += paragraph(f"""
        Over the nine macros the clock states come to {clock_duty:.1f} pJ a cycle under the rule and
        {clock_states:.1f} pJ on the counted states. With the input pins, the macros' internal energy
        is {internal_duty:.1f} pJ and {internal_states:.1f} pJ a cycle.""")
    lines += ["Released derivative", "-------------------", ""]
    lines += paragraph("""
        Flops, clock tree (clock buffers and clock gates) and logic are sign-off's sequential, clock
        and combinational figures in both columns. In the second column, banks and rings take the
        cycle-accurate internal power with sign-off's switching power and leakage.""")
    rows = [[group, mw(sums[group]), mw(released_states.get(group, sums[group]))] for group in GROUPS]
    rows.append(["total", mw(total_released), mw(total_states)])
    lines += list_table(["Group", "Sign-off (mW)", "Cycle-accurate macros (mW)"], rows, [40, 30, 30])

    def access_rows(counts, cells):
        rows = []
        for name in sorted(counts, key=macro_order):
            for port, values in counts[name]["ports"].items():
                states = values["states"]
                rows.append([f"``{name}``", port, cells[name], str(states[0b101]), str(states[0b110]),
                             str(states[0b111]), str(values["cycles"] - states[0b101] - states[0b110] - states[0b111])])
        return rows

    lines += ["Accesses counted on ECO C's RTL:", ""]
    lines += list_table(["Instance", "Port", "Macro", "Reads", "Writes", "Read and write", "Other cycles"],
                        access_rows(counts_released, {name: row["cell"] for name, row in macro_instances.items()}))
    lines += ["Low-power derivative before layout", "----------------------------------", ""]
    lines += paragraph(f"""
        A two-port update costs {old_read:.2f} pJ to read and {old_write:.2f} pJ to write one sum. The
        single-port bank reads a word of two sums for {new_read:.2f} pJ and writes it for
        {new_write:.2f} pJ, and would be charged {phantom:.2f} pJ for a cycle that reads and writes. A
        row of the workload makes {old_writes / rows_released:.0f} updates on two-port banks
        ({old_row:.0f} pJ) and {new_writes / rows_new:.0f} word updates on single-port banks
        ({new_row:.0f} pJ), {100 * (1 - new_row / old_row):.1f}% less clock energy in the banks. The first
        row of a line reads nothing, so the bench counts {old_reads} reads and {old_writes} writes on
        the two-port banks against {new_reads} and {new_writes} on the single-port ones.""")
    lines += paragraph(f"""
        Banks and rings are read from the new RTL's bench counts, under sign-off's rule and cycle by
        cycle, with their Liberty leakage and the released macros' switching power. The router's
        timer, run on both synthesized netlists with the netlist simulation's activity, reads every
        macro within {100 * max(checks):.2f}% of the rule's figure, the new banks included.""")
    rows = []
    for group in GROUPS:
        pair = new_macros.get(group, (new_groups.get(group), new_groups.get(group)))
        rows.append([group, mw(pair[0]), mw(pair[1])])
    rows.append(["total", mw(total_new_duty), mw(total_new_states)])
    lines += list_table(["Group", "Sign-off's rule (mW)", "Cycle-accurate macros (mW)"], rows, [40, 30, 30])
    lines += paragraph(f"""
        Flops and logic are the released figures plus the change that the router's timer reads
        between the two synthesized netlists, scaled by the ratio of sign-off's figure to the
        synthesized netlist's for the released RTL ({flops_scale:.3f} for flops, {logic_scale:.3f} for
        logic). The clock tree scales with the clock edges at its sinks ({tree_scale:.4f} of the
        released), from each register's gate enable rate on the bench. The new logic adds
        {new_logic * 1e3:.2f} mW in all. Synthesis keeps {len(registers_new)} registers against
        {len(registers_released)}, {added} added and {removed} removed. At the released mean of
        {mean_register * 1e6:.2f} uW a register (sign-off's sequential and clock power over the
        released registers), the {added - removed:+d} registers would add
        {(added - removed) * mean_register * 1e3:.2f} mW.""")
    rows = [[f"``{stem}``", str(value["added"]), str(value["removed"]), f"{value['power'] * 1e3:+.3f}"]
            for stem, value in sorted(stems.items())]
    rows.append(["registers in both", "", "",
                 f"{(flops_change - sum(value['power'] for value in stems.values())) * 1e3:+.3f}"])
    rows.append(["flops", str(added), str(removed), f"{flops_change * 1e3:+.3f}"])
    rows.append(["clock gates", str(len(set(gates_new) - set(gates_released))), "", f"{gates_change * 1e3:+.3f}"])
    rows.append(["logic", "", "", f"{logic_change * 1e3:+.3f}"])
    lines += ["Change between the synthesized netlists, before scaling:", ""]
    lines += list_table(["Registers", "Added", "Removed", "Change (mW)"], rows, [52, 16, 16, 16])
    lines += ["Internal power of the banks by part:", ""]
    lines += list_table(["Part", "Released, sign-off (mW)", "Released, cycle-accurate (mW)",
                         "New, sign-off's rule (mW)", "New, cycle-accurate (mW)"],
                        [["clock states", mw(old_parts[0][0]), mw(old_parts[0][1]), mw(new_parts[0][0]),
                          mw(new_parts[0][1])],
                         ["input pins", mw(old_parts[1][0]), mw(old_parts[1][1]), mw(new_parts[1][0]),
                          mw(new_parts[1][1])]])
    lines += ["Clock states of the seven new banks together:", ""]
    lines += list_table(["State", "Sign-off's rule (mW)", "Cycle-accurate (mW)"], new_state_rows(), [50, 25, 25])
    duty_rows = []
    for name in bank_names:
        macro = count_activity(counts_new[name])
        duty_rows.append([f"``{name}``"] + [f"{macro['A_' + pin][1]:.4f}" for pin in STATE_PINS]
                         + [f"{new_readings[name]['duty'] * 1e3:.3f}", f"{new_readings[name]['states'] * 1e3:.3f}"])
    lines += ["Enable duties of the new banks and their internal power:", ""]
    lines += list_table(["Instance", "A_MEN", "A_WEN", "A_REN", "Sign-off's rule (mW)", "Cycle-accurate (mW)"],
                        duty_rows)
    lines += ["Sign-off's reading of the new banks' clock states, for other drives of the same accesses:", ""]
    lines += list_table(["Enables", "Clock states (mW)"], drive_rows, [70, 30])
    lines += ["Accesses counted on the low-power derivative's RTL:", ""]
    lines += list_table(["Instance", "Port", "Macro", "Reads", "Writes", "Read and write", "Other cycles"],
                        access_rows(counts_new, cells_new))
    lines += ["Low-power derivative after layout", "---------------------------------", ""]
    lines += paragraph(f"""
        Sign-off run ``{new_run}`` measures the laid-out derivative. The estimate is the reading
        before layout above. In the cycle-accurate column, banks and rings take the cycle-accurate
        internal power from the new RTL's bench counts with the run's own switching power and leakage,
        and flops, clock tree and logic are the run's figures.""")
    rows = []
    for group in GROUPS:
        estimate = new_macros.get(group, (new_groups.get(group), new_groups.get(group)))
        rows.append([group, mw(estimate[0]), mw(measured_groups[group][0]), mw(measured_groups[group][1]),
                     mw(estimate[1])])
    rows.append(["total", mw(total_new_duty), mw(measured_total), mw(measured_total_states), mw(total_new_states)])
    lines += list_table(["Group", "Estimate, sign-off's rule (mW)", "Sign-off run (mW)",
                         "Run, cycle-accurate (mW)", "Estimate, cycle-accurate (mW)"], rows, [20, 20, 20, 20, 20])
    changes = [f"{round((measured_groups[group][0] - new_macros.get(group, (new_groups.get(group),))[0]) * 1e3, 2) + 0.0:+.2f} mW "
               f"in the {group}" for group in GROUPS]
    lines += paragraph(f"""
        Sign-off's figure is {(measured_total - total_new_duty) * 1e3:+.2f} mW from the estimate on the
        same rule, made up of {', '.join(changes[:-1])} and {changes[-1]}.""")
    lines += paragraph(f"""
        The banks come to {measured_sums['banks'] * 1e3:.2f} mW in sign-off's instance table.
        Split by the clock pin's Liberty state and by input pin, sign-off's rule gives the figures
        below, next to the counted cycles of each kind and the cycle-accurate reading. The output
        pins' switching power and the leakage are sign-off's in both columns.""")
    def fine(value):
        return f"{value * 1e3:.3f}"

    rows = [[kind, str(value[2]), fine(value[0]), fine(value[1])] for kind, value in split.items()]
    pin_order = list(macros[args.new_cell]["pins"])
    for pin in sorted(pins_split, key=pin_order.index):
        if pins_split[pin][0] or pins_split[pin][1]:
            rows.append([f"``{pin}``", "", fine(pins_split[pin][0]), fine(pins_split[pin][1])])
    rows.append(["output switching", "", fine(bank_switching), fine(bank_switching)])
    rows.append(["leakage", "", fine(bank_leakage), fine(bank_leakage)])
    counted_cycles = sum(value[2] for value in split.values())
    rows.append(["total", str(counted_cycles), fine(split_total), fine(measured_groups["banks"][1])])
    lines += list_table(["Part", "Cycles", "Sign-off (mW)", "Cycle-accurate (mW)"], rows, [40, 20, 20, 20])
    if counted_cycles != bank_cycles:
        lines += paragraph(f"""
            The enables are unknown in {bank_cycles - counted_cycles} of the {bank_cycles} bank cycles,
            which the cycle-accurate reading does not charge.""")
    both = split["write with read"]
    lines += paragraph(f"""
        {'No cycle reads and writes' if not both[2] else f'{both[2]} cycles read and write'} at once, and sign-off's rule
        charges that state {both[0] * 1e3:.2f} mW, because it multiplies the duties of ``A_WEN`` and
        ``A_REN`` as if they were independent. The read and write states carry
        {(split['read'][0] + split['write'][0]) * 1e3:.2f} mW by the rule against
        {(split['read'][1] + split['write'][1]) * 1e3:.2f} mW counted.""")
    lines += paragraph(f"""
        Against the goal of {args.goal:g} mW on both readings, the released derivative reads
        {total_released * 1e3:.2f} mW by sign-off and {total_states * 1e3:.2f} mW with cycle-accurate
        macros. The low-power derivative was estimated at {total_new_duty * 1e3:.2f} mW under sign-off's
        rule and {total_new_states * 1e3:.2f} mW cycle-accurate, and its sign-off run reads
        {measured_total * 1e3:.2f} mW and {measured_total_states * 1e3:.2f} mW, so it
        {'meets' if measured_total * 1e3 <= args.goal else 'misses'} the goal by
        {abs(args.goal - measured_total * 1e3):.2f} mW on sign-off's figure and
        {'meets' if measured_total_states * 1e3 <= args.goal else 'misses'} it by
        {abs(args.goal - measured_total_states * 1e3):.2f} mW charged cycle by cycle.""")
    args.misses = [f"the low-power derivative's run {args.new_run} takes {value * 1e3:.2f} mW {reading}, "
                   f"over the goal of {args.goal:g} mW"
                   for value, reading in ((measured_total, "by sign-off"),
                                          (measured_total_states, "charged cycle by cycle"))
                   if value * 1e3 > args.goal]
    return "\n".join(lines)


# activity of a netlist's nets from the simulator's VCD
def vcd_activity(path, scope):
    wanted = scope.split(".")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    names, places, header = {}, [], []
    scale = None
    with open(need(path), "rb") as vcd:
        for line in vcd:
            header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == b"$timescale" or scale is None and header[-2:-1] == [b"$timescale\n"]:
                match = re.search(rb"(\d+)\s*(s|ms|us|ns|ps|fs)", b" ".join(header[-2:]))
                if match:
                    scale = int(match[1]) * units[match[2].decode()]
            elif words[0] == b"$scope":
                places.append(words[2].decode())
            elif words[0] == b"$upscope":
                places.pop()
            elif words[0] == b"$var" and places == wanted:
                name = words[4].decode()
                escaped = name.startswith("\\")
                if escaped:
                    name = name[1:].replace("[", "\\[").replace("]", "\\]")
                width = int(words[2])
                if width == 1:
                    bits = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode()) if len(words) > 6 else None
                    if not match:
                        raise InputError(f"{path}: cannot read the range of {name}")
                    high, low = int(match[1]), int(match[2])
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names.setdefault(words[3], []).append(bits)
            elif words[0] == b"$enddefinitions":
                break
        if scale is None or not names:
            raise InputError(f"{path}: no timescale or no net under {scope}")

        last, since, toggles, high = {}, {}, defaultdict(int), defaultdict(int)
        now = 0
        for line in vcd:
            first = line[0]
            if first == 35:
                now = int(line[1:])
                continue
            if first == 48 or first == 49:
                changes = ((line[1:-1], first),)
            elif first == 98:
                digits, _, key = line[1:].strip().partition(b" ")
                if key not in names:
                    continue
                width = len(names[key][0])
                digits = digits.rjust(width, b"x" if digits[:1] in (b"x", b"z") else b"0")
                changes = [((key, bit), value) for bit, value in enumerate(digits)]
            else:
                continue
            for slot, value in changes:
                previous = last.get(slot)
                if previous == value or value > 49:
                    continue
                if previous is not None:
                    toggles[slot] += 1
                    if previous == 49:
                        high[slot] += now - since[slot]
                last[slot] = value
                since[slot] = now
    for slot, value in last.items():
        if value == 49:
            high[slot] += now - since[slot]
    window = now * scale
    if window <= 0:
        raise InputError(f"{path}: no simulated time")
    activity = {}
    for key, groups in names.items():
        for bits in groups:
            for bit, name in enumerate(bits):
                slot = key if len(bits) == 1 else (key, bit)
                activity[name] = (toggles[slot], high[slot] * scale)
    return window, activity


def power_script(args):
    design = json.loads(need(args.design).read_text())
    window, activity = vcd_activity(args.vcd, args.scope)
    lines = [f"read_lef {need(path)}" for path in args.lef]
    lines += [f"read_liberty {need(path)}" for path in [args.stdcells] + args.liberty]
    lines += [f"read_verilog {need(args.netlist)}", f"link_design {design['top']}"]
    for clock in design["clocks"]:
        lines.append(f"create_clock -name {clock['port']} -period {clock['period_ns']} [get_ports {clock['port']}]")
    lines += [
        "",
        "proc net_activity {name density duty} {",
        "    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]",
        "    if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }",
        "}",
        "",
    ]
    for name, (toggles, high_ns) in sorted(activity.items()):
        lines.append(f"net_activity {{{name}}} {toggles / window:.6g} {high_ns / window:.6g}")
    lines += [
        "",
        f"set table [open {args.table} w]",
        'puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"',
        "foreach instance [get_cells *] {",
        "    set name [string map {\\\\ {}} [get_full_name $instance]]",
        "    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \\t]",
        "}",
        "close $table",
        f'puts "WINDOW_NS {window:.3f} NETS {len(activity)}"',
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# bench probe
PROBE = """\
module access_count #(
  parameter string PORT = "A",
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic                 dly,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din,
  input logic [DATA_BITS-1:0] bm,
  input logic                 bist_en,
  input logic                 bist_men,
  input logic                 bist_wen,
  input logic                 bist_ren,
  input logic                 bist_clk,
  input logic [ADDR_BITS-1:0] bist_addr,
  input logic [DATA_BITS-1:0] bist_din,
  input logic [DATA_BITS-1:0] bist_bm
);

  localparam int PINS = 15;
  localparam int WIDTH = 2 * DATA_BITS;
  localparam string NAMES [PINS] = '{"MEN", "WEN", "REN", "DLY", "ADDR", "DIN", "BM", "BIST_EN", "BIST_MEN",
                                     "BIST_WEN", "BIST_REN", "BIST_CLK", "BIST_ADDR", "BIST_DIN", "BIST_BM"};

  longint cycles = 0;
  longint states [8];
  longint toggles_on [PINS];
  longint toggles_off [PINS];
  longint high [PINS];
  logic [WIDTH-1:0] last [PINS];
  logic [WIDTH-1:0] now [PINS];
  bit started = 1'b0;

  function automatic int known_ones(logic [WIDTH-1:0] value);
    int count = 0;
    if (!$isunknown(value)) return $countones(value);
    for (int b = 0; b < WIDTH; b++) count += (value[b] === 1'b1);
    return count;
  endfunction

  function automatic int known_changes(logic [WIDTH-1:0] earlier, logic [WIDTH-1:0] later);
    int count = 0;
    if (!$isunknown({earlier, later})) return $countones(earlier ^ later);
    for (int b = 0; b < WIDTH; b++)
      count += ((earlier[b] === 1'b0 && later[b] === 1'b1) || (earlier[b] === 1'b1 && later[b] === 1'b0));
    return count;
  endfunction

  initial begin
    for (int s = 0; s < 8; s++) states[s] = 0;
    for (int p = 0; p < PINS; p++) begin
      toggles_on[p] = 0;
      toggles_off[p] = 0;
      high[p] = 0;
    end
  end

  // values settled before the edge, as the macro takes them
  always @(posedge clk) begin
    now[0] = WIDTH'(men);
    now[1] = WIDTH'(wen);
    now[2] = WIDTH'(ren);
    now[3] = WIDTH'(dly);
    now[4] = WIDTH'(addr);
    now[5] = WIDTH'(din);
    now[6] = WIDTH'(bm);
    now[7] = WIDTH'(bist_en);
    now[8] = WIDTH'(bist_men);
    now[9] = WIDTH'(bist_wen);
    now[10] = WIDTH'(bist_ren);
    now[11] = WIDTH'(bist_clk);
    now[12] = WIDTH'(bist_addr);
    now[13] = WIDTH'(bist_din);
    now[14] = WIDTH'(bist_bm);
    cycles++;
    if (!$isunknown({men, wen, ren})) states[{men, wen, ren}]++;
    for (int p = 0; p < PINS; p++) begin
      high[p] += known_ones(now[p]);
      if (started) begin
        if (men === 1'b1) toggles_on[p] += known_changes(last[p], now[p]);
        else toggles_off[p] += known_changes(last[p], now[p]);
      end
      last[p] = now[p];
    end
    started = 1'b1;
  end

  final begin
    $display("ACCESS %m port %s cycles %0d window_ns %.3f states %0d %0d %0d %0d %0d %0d %0d %0d", PORT, cycles,
             $realtime, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);
    for (int p = 0; p < PINS; p++)
      $display("PIN %m %s_%s %0d %0d %0d", PORT, NAMES[p], toggles_on[p], toggles_off[p], high[p]);
  end

endmodule

module gate_count (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) enabled++;
  end

  final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind {gate_module} gate_count u_gate_count (.clk(clk), .enable(enable || scan_en));
"""

BIND = """\
bind {cell} access_count #("{port}", {address}, {data}) u_access_{lower} (
  {port}_CLK, {port}_MEN, {port}_WEN, {port}_REN, {port}_DLY, {port}_ADDR, {port}_DIN, {port}_BM,
  {port}_BIST_EN, {port}_BIST_MEN, {port}_BIST_WEN, {port}_BIST_REN, {port}_BIST_CLK, {port}_BIST_ADDR,
  {port}_BIST_DIN, {port}_BIST_BM);
"""


# The nets of a flat netlist lie one level below the bench's instance.
DUMP = """
module net_dump;

  initial begin
    $dumpfile("{file}");
    $dumpvars(1, {scope});
  end

endmodule

bind {top} net_dump u_net_dump ();
"""


def probe(args):
    design = json.loads(need(args.design).read_text())
    macros = design.get("macros")
    if not macros:
        raise InputError(f"{args.design}: no macros")
    text = PROBE.replace("{gate_module}", args.gate_module)
    for cell in macros:
        match = re.fullmatch(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+", cell)
        if not match:
            raise InputError(f"{args.design}: cannot read the size of {cell}")
        address = (int(match[2]) - 1).bit_length()
        for port in ("A", "B") if match[1] == "2P" else ("A",):
            text += BIND.format(cell=cell, port=port, address=address, data=match[3], lower=port.lower())
    if args.dump:
        text += DUMP.format(top=design["top"], file=args.dump, scope=args.scope)
    Path(args.output).write_text(text)

    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if plusargs.split()[0] == f"+test={args.test}"]
    if len(runs) != 1:
        raise InputError(f"{args.design}: {len(runs)} bench runs of test {args.test}")
    models = [str(need(Path(args.macro_models) / f"{cell}.v")) for cell in macros]
    models += [str(need(path)) for path in args.model]
    sources = [str(need(path)) for path in ([args.netlist] if args.netlist else design["files"]) + bench["files"]]
    period = design["clocks"][0]["period_ns"]
    words = [bench["top"]] + sources + models + [args.output] + runs[0].split() + [f"+period_ns={period:g}"]
    Path(args.arguments).write_text(" ".join(words) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    writer = commands.add_parser("probe")
    writer.add_argument("--design", required=True)
    writer.add_argument("--gate-module", default="slsc_clock_gate")
    writer.add_argument("--test", default="workload")
    writer.add_argument("--macro-models", required=True, help="folder of the macros' simulation models")
    writer.add_argument("--model", action="append", default=[], help="other simulation models")
    writer.add_argument("--arguments", required=True, help="file for the simulator's arguments")
    writer.add_argument("--netlist", help="gate netlist in place of the RTL")
    writer.add_argument("--dump", help="VCD of the netlist's nets")
    writer.add_argument("--scope", default="slsc_tb.dut")
    writer.add_argument("output")
    script = commands.add_parser("activity")
    script.add_argument("--design", required=True)
    script.add_argument("--vcd", required=True)
    script.add_argument("--netlist", required=True)
    script.add_argument("--stdcells", required=True)
    script.add_argument("--liberty", action="append", required=True)
    script.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    script.add_argument("--scope", default="slsc_tb.dut")
    script.add_argument("--table", required=True, help="instance table that the script writes")
    script.add_argument("output")
    table = commands.add_parser("table")
    table.add_argument("--run", required=True, help="sign-off run folder of the released derivative")
    table.add_argument("--new-run", required=True, help="sign-off run folder of the low-power derivative")
    table.add_argument("--stdcells", required=True, help="typical Liberty of the standard cells")
    table.add_argument("--liberty", action="append", required=True, help="typical Liberty of a macro")
    table.add_argument("--counts-released", required=True)
    table.add_argument("--counts-new", required=True)
    table.add_argument("--new-cell", required=True, help="bank macro of the new derivative")
    table.add_argument("--netlist-released", required=True, help="synthesized netlist of the released RTL")
    table.add_argument("--netlist-new", required=True, help="synthesized netlist of the new RTL")
    table.add_argument("--estimate-released", required=True, help="timer's instance table of the released netlist")
    table.add_argument("--estimate-new", required=True, help="timer's instance table of the new netlist")
    table.add_argument("--scope", default="slsc_tb.dut")
    table.add_argument("--tolerance", type=float, default=0.03)
    table.add_argument("--goal", type=float, default=86.0)
    table.add_argument("--command", default="make sp-power-table")
    table.add_argument("--build", default="build/sp-power")
    table.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        if args.action == "probe":
            probe(args)
            return 0
        if args.action == "activity":
            power_script(args)
            return 0
        text = build(args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"POWER TABLE FAIL: {type(error).__name__ + ': ' if not isinstance(error, InputError) else ''}{error}")
        return 1
    Path(args.output).write_text(text)
    print(text)
    if args.misses:
        print(f"POWER TABLE FAIL: {'; '.join(args.misses)} ({args.output})")
        return 1
    print(f"POWER TABLE PASS: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
