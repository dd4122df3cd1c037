#!/usr/bin/env python3
# A cell named without hierarchy takes the unit that holds most of the cells its output reaches first
# (through other such cells, output ports counting as top), and its driver's unit on a tie. A clock
# buffer takes the unit of the clock pins below it, or "clock tree, shared" when they lie in several.
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_table import InputError, liberty_tree, list_table, need, read_counts, read_instances

KINDS = ("sequential", "clock", "combinational", "memory")
KIND_TITLES = ("Sequential", "Clock tree and gates", "Combinational", "Memory")
SHARED = "clock tree, shared"
UNIT_ORDER = ("g_lane", "u_operands", "u_rows", "u_pair_buffer", "u_recip", "u_rsqrt", "u_lag", "u_pixel", "u_input", "u_window",
              "u_reg_if", "u_sched", "u_status", "spares", "top", SHARED)
NUMBERED_UNIT = re.compile(r"(g_lane|u_lag)\[?(\d+)\]?$")


def unit_order(unit):
    numbered = NUMBERED_UNIT.match(unit)
    if numbered:
        return (UNIT_ORDER.index(numbered[1]), int(numbered[2]), unit)
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), 0, unit)


# liberty
def read_cells(stdcells, others):
    cells = {}
    for path in [stdcells] + others:
        for cell in liberty_tree(path)["groups"]:
            if cell["type"] != "cell":
                continue
            name = cell["args"][0]
            inner = {group["type"] for group in cell["groups"]}
            pins = [group for group in cell["groups"] if group["type"] in ("pin", "bus")]
            if path != stdcells and name.startswith("RM_IHPSG13"):
                kind = "memory"
            elif "clock_gating_integrated_cell" in cell["attributes"]:
                kind = "gate"
            elif inner & {"ff", "latch", "ff_bank", "latch_bank"}:
                kind = "sequential"
            else:
                kind = "combinational"

            def having(key, value):
                return {pin["args"][0] for pin in pins if pin["attributes"].get(key) == value}

            cells.setdefault(name, {"kind": kind, "inputs": having("direction", "input"),
                                    "outputs": having("direction", "output"), "clocks": having("clock", "true"),
                                    "gate_out": having("clock_gate_out_pin", "true")})
    return cells


# netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    text = need(path).read_text()
    ports = {"input": set(), "output": set()}
    for direction, high, low, name in PORT.findall(text):
        if high:
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            ports[direction].update(f"{name}[{bit}]" for bit in bits)
        else:
            ports[direction].add(name)
    for target, source in ASSIGN.findall(text):
        if net_name(target) in ports["output"]:
            ports["output"].add(net_name(source))

    instances, drivers, loads = {}, {}, defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        name = name.lstrip("\\")
        if cell not in cells:
            raise InputError(f"{path}: no Liberty for {cell} of {name}")
        pins = {}
        for pin, nets in PIN.findall(body):
            nets = nets.strip("{}").split(",") if nets.startswith("{") else [nets]
            pins[pin] = [net_name(net) for net in nets if net_name(net)]
            for net in pins[pin]:
                if pin in cells[cell]["outputs"]:
                    drivers[net] = name
                elif pin in cells[cell]["inputs"]:
                    loads[net].append((name, pin))
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        raise InputError(f"{path}: no cell instance")
    return instances, ports, drivers, loads


# clock trees
# Every node below a clock port is recorded with the nodes it drives, and
# every register or memory clock pin with its root and its nearest gate.
def trace_clocks(instances, cells, ports, loads, roots):
    tree, sinks, children = {}, {}, defaultdict(list)
    for root in roots:
        if root not in ports["input"]:
            raise InputError(f"the netlist has no clock port {root}")
        queue = [(root, None, root)]
        while queue:
            net, gate, parent = queue.pop()
            for name, pin in loads.get(net, ()):
                cell = cells[instances[name]["cell"]]
                if pin in cell["clocks"] and cell["kind"] in ("sequential", "memory"):
                    if name not in sinks:
                        sinks[name] = (root, gate)
                        children[parent].append(name)
                    continue
                if name in tree:
                    continue
                if pin in cell["clocks"] and cell["kind"] == "gate":
                    outputs, below = cell["gate_out"], name
                elif cell["kind"] == "combinational" and len(cell["inputs"]) == len(cell["outputs"]) == 1:
                    outputs, below = cell["outputs"], gate
                else:
                    continue
                tree[name] = root
                children[parent].append(name)
                for output in outputs:
                    queue.extend((out_net, below, name) for out_net in instances[name]["pins"].get(output, ()))
    return tree, sinks, children


def sinks_below(node, children, sinks, memo):
    if node in sinks:
        return {node}
    if node not in memo:
        memo[node] = set()
        for child in children.get(node, ()):
            memo[node] |= sinks_below(child, children, sinks, memo)
    return memo[node]


# units
def named_unit(name):
    if name.startswith("spare_g"):
        return "spares"
    head, dot, _ = name.partition(".")
    if not dot:
        return None
    return head if NUMBERED_UNIT.match(head) or head in UNIT_ORDER[:-3] else "top"


def assign_units(instances, cells, kinds, ports, drivers, loads, tree, sinks, children):
    units = {name: named_unit(name) for name in kinds}
    for name, kind in kinds.items():
        if units[name] is None and name not in tree and (kind != "combinational" or name not in instances):
            units[name] = "top"

    memo = {}
    for name in tree:
        if units[name] is None:
            owners = {units[sink] for sink in sinks_below(name, children, sinks, memo)}
            units[name] = owners.pop() if len(owners) == 1 else SHARED if owners else "top"

    # A tie goes to the first named driver upstream, and an input port counts as top.
    def driver_unit(name):
        seen = {name}
        while True:
            inputs = sorted(cells[instances[name]["cell"]]["inputs"])
            upstream = [drivers.get(net) for pin in inputs for net in instances[name]["pins"].get(pin, ())]
            for driver in upstream:
                if units.get(driver) not in (None, SHARED):
                    return units[driver]
            upstream = [driver for driver in upstream if driver and driver not in seen]
            if not upstream:
                return "top"
            name = upstream[0]
            seen.add(name)

    # Cells are assigned from the units of named cells only, so the result
    # does not depend on the order in which the netlist lists them.
    open_cells = sorted(name for name, unit in units.items() if unit is None)
    chosen = {}
    for name in open_cells:
        reached, seen, queue = Counter(), {name}, [name]
        while queue:
            current = queue.pop()
            outputs = cells[instances[current]["cell"]]["outputs"]
            for pin, nets in instances[current]["pins"].items():
                for net in nets if pin in outputs else ():
                    if net in ports["output"]:
                        reached["top"] += 1
                    for load, _ in loads.get(net, ()):
                        if load not in seen:
                            seen.add(load)
                            if units[load] is None:
                                queue.append(load)
                            elif units[load] != SHARED:
                                reached[units[load]] += 1
        leaders = {unit for unit, count in reached.items() if count == max(reached.values())}
        chosen[name] = leaders.pop() if len(leaders) == 1 else driver_unit(name) if leaders else "top"
    units.update(chosen)
    return units


# checks and sums
def check_membership(rows, instances, cells):
    for name in instances:
        if name not in rows:
            raise InputError(f"{name} is in the netlist and not in the instance table")
    for name, row in rows.items():
        if row["cell"] not in cells:
            raise InputError(f"no Liberty for {row['cell']} of {name}")
        # fillers and decaps are left out of the netlist by the router
        if name not in instances and (cells[row["cell"]]["inputs"] or cells[row["cell"]]["outputs"]):
            raise InputError(f"{name} is in the instance table and not in the netlist")
        if name in instances and instances[name]["cell"] != row["cell"]:
            raise InputError(f"{name} is {row['cell']} in the instance table, {instances[name]['cell']} in the netlist")


def sum_groups(rows, units, kinds):
    groups = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        group = groups[units[name], kinds[name]]
        group[0] += 1
        group[1] += row["total"] * 1e3
    return groups


# Logic is charged in equal parts to the register groups, memories, gates
# and output ports that its output reaches first.
def logic_groups(rows, instances, cells, kinds, ports, loads):
    memo = {}

    def targets(name):
        if name not in memo:
            memo[name] = set()
            found = set()
            outputs = cells[instances[name]["cell"]]["outputs"]
            for pin, nets in instances[name]["pins"].items():
                for net in nets if pin in outputs else ():
                    if net in ports["output"]:
                        found.add("output ports")
                    for load, _ in loads.get(net, ()):
                        if kinds[load] == "combinational":
                            found |= targets(load)
                        else:
                            found.add(re.sub(r"\[\d+\]$", "", load.partition("$")[0]))
            memo[name] = found
        return memo[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    groups = Counter()
    for name, row in rows.items():
        if kinds[name] == "combinational" and name in instances:
            found = targets(name) or {"unconnected"}
            for target in found:
                groups[target] += row["total"] * 1e3 / len(found)
    return groups


# text
def mw(value):
    return f"{value:.3f}"


def code(name):
    return f"``{name}``"


def unit_table(rows, units, kinds):
    sums = defaultdict(lambda: [0] + [0.0] * len(KINDS))
    for name, row in rows.items():
        select = re.match(r"g_lane\[\d+\]\.u_lane\.u_select\.", name)
        for key in [units[name], "Total"] + ([select[0][:-1]] if select else []):
            sums[key][0] += kinds[name] == "sequential"
            sums[key][1 + KINDS.index(kinds[name])] += row["total"] * 1e3
    table = []
    for key in sorted(sums, key=lambda key: (key == "Total", unit_order(key.partition(".")[0]), key)):
        label = {"Total": "Total", SHARED: "Clock tree, shared"}.get(key, code(key))
        label = f"of which {label}" if "." in key else label
        table.append([label, str(sums[key][0])] + [mw(value) for value in sums[key][1:]] + [mw(sum(sums[key][1:]))])
    return list_table(["Unit", "Flops"] + [f"{title} (mW)" for title in KIND_TITLES] + ["Total (mW)"], table)


def gate_table(rows, instances, kinds, tree, sinks, gates):
    flops = {name: sink for name, sink in sinks.items() if kinds[name] == "sequential"}
    per_root = Counter(root for root, _ in flops.values())
    table = []
    for gate in sorted(name for name in instances if kinds[name] == "clock" and name in gates):
        root = tree.get(gate)
        driven = [name for name, (_, nearest) in flops.items() if nearest == gate]
        enabled, cycles = gates[gate]
        power = sum(rows[name]["total"] for name in driven) * 1e3
        share = f"{100 * len(driven) / per_root[root]:.2f}" if root in per_root else "-"
        table.append((power, [code(gate), root or "none", f"{100 * enabled / cycles:.1f}", str(len(driven)),
                              share, mw(power)]))
    table.sort(key=lambda entry: -entry[0])
    table = [entry[1] for entry in table]
    for root in sorted(per_root):
        direct = [name for name, (source, nearest) in flops.items() if source == root and nearest is None]
        power = sum(rows[name]["total"] for name in direct) * 1e3
        table.append([f"ungated ({root} direct)", root, "100.0", str(len(direct)),
                      f"{100 * len(direct) / per_root[root]:.2f}", mw(power)])
    loose = [name for name in rows if kinds[name] == "sequential" and name not in flops]
    if loose:
        table.append(["not on a clock tree", "none", "-", str(len(loose)), "-",
                      mw(sum(rows[name]["total"] for name in loose) * 1e3)])
    return list_table(["Gate", "Clock", "Enable duty (%)", "Flops", "Share of the clock's flops (%)",
                       "Flop power (mW)"], table)


def read_breakdown(path):
    groups = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("#") or line.startswith("unit\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        groups[fields[0], fields[1]] = float(fields[3])
    if not groups:
        raise InputError(f"{path}: no group")
    return groups


def change_text(before, after, before_path, run):
    lines = ["Power change by unit and kind", "=============================", "",
             f"The breakdown of ``{before_path}`` is compared with that of sign-off run ``{run}``.", ""]
    for title, key, order in (("By unit", 0, unit_order), ("By kind", 1, KINDS.index)):
        sums = defaultdict(lambda: [0.0, 0.0])
        for side, groups in enumerate((before, after)):
            for group, value in groups.items():
                sums[group[key]][side] += value
        table = [[code(name) if key == 0 and name != SHARED else name, mw(old), mw(new), f"{round(new - old, 3) + 0.0:+.3f}"]
                 for name, (old, new) in sorted(sums.items(), key=lambda item: order(item[0]))]
        old, new = sum(value[0] for value in sums.values()), sum(value[1] for value in sums.values())
        table.append(["Total", mw(old), mw(new), f"{round(new - old, 3) + 0.0:+.3f}"])
        lines += [title, "-" * len(title), ""]
        lines += list_table(["Unit" if key == 0 else "Kind", "Before (mW)", "After (mW)", "Change (mW)"], table)
    return "\n".join(lines)


def build(args):
    run = Path(args.run)
    rows = read_instances(run / "power" / "instances.tsv")
    if not rows:
        raise InputError(f"{run}/power/instances.tsv: no instance")
    report = json.loads(need(run / "report.json").read_text())
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise InputError(f"{run}/report.json: no figure power_mw")
    total = sum(row["total"] for row in rows.values()) * 1e3
    if abs(total - figure) > 0.01:
        raise InputError(f"{run}: the instances add up to {total:.3f} mW, report.json's power_mw is {figure:.3f} mW")
    before = read_breakdown(args.before) if args.before else None

    cells = read_cells(args.stdcells, args.liberty)
    instances, ports, drivers, loads = read_netlist(run / "layout" / "final.v", cells)
    check_membership(rows, instances, cells)
    tree, sinks, children = trace_clocks(instances, cells, ports, loads, args.clock)
    kinds = {name: "clock" if name in tree or cells[row["cell"]]["kind"] == "gate" else cells[row["cell"]]["kind"]
             for name, row in rows.items()}

    _, counts = read_counts(args.gates, args.scope)
    gates = {}
    for name in instances:
        if cells[instances[name]["cell"]]["kind"] == "gate":
            wrapper = name.rpartition(".")[0]
            if wrapper not in counts:
                raise InputError(f"{args.gates}: no GATE line for the clock gate {name}")
            gates[name] = counts[wrapper]

    units = assign_units(instances, cells, kinds, ports, drivers, loads, tree, sinks, children)
    groups = sum_groups(rows, units, kinds)
    grouped = sum(value for _, value in groups.values())
    if abs(grouped - total) > 0.001:
        raise InputError(f"the groups add up to {grouped:.4f} mW against the table's {total:.4f} mW")

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    ordered = sorted(groups, key=lambda group: (unit_order(group[0]), KINDS.index(group[1])))
    run_name, gates_name = args.run_name or args.run, args.gates_name or args.gates
    tsv = [f"# generated by flow/power_breakdown.py from sign-off run {run_name}, gate counts {gates_name}",
           "unit\tkind\tinstances\tpower_mw"]
    tsv += [f"{unit}\t{kind}\t{groups[unit, kind][0]}\t{groups[unit, kind][1]:.6f}" for unit, kind in ordered]
    (output / "breakdown.tsv").write_text("\n".join(tsv) + "\n")

    logic = logic_groups(rows, instances, cells, kinds, ports, loads)
    clocks = " and ".join(code(root) for root in args.clock)
    title, section = args.headings[0], args.headings[1]
    selects = any(re.match(r"g_lane\[\d+\]\.u_lane\.u_select\.", name) for name in rows)
    text = [f".. Generated by flow/power_breakdown.py (make sp-power-breakdown) from sign-off run {run_name}.", "",
            "Power by unit and kind", title * 22, "",
            f"Sign-off run ``{run_name}`` of configuration ``{report.get('name')}`` gives {figure:.3f} mW at the "
            f"typical corner over the workload. Its instances add up to {total:.3f} mW, and every instance is "
            "counted in exactly one unit and one kind. The memories are the bank and ring macros. The clock "
            f"tree contains the clock gates and every buffer or inverter between {clocks} and the clock pins "
            "of registers and memories. Cells named without hierarchy belong to the unit of the cells their "
            "output reaches first, and a clock buffer that drives the clock pins of more than one unit is "
            "counted as shared." + (" The operand select rows are part of their lane and are not added "
            "again in the total." if selects else ""), ""]
    text += unit_table(rows, units, kinds)
    figures = report["figures"]
    keys = ("sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw")
    if all(key in figures for key in keys):
        split = [sum(value for (_, kind), (_, value) in groups.items() if kind == wanted) - figures[key]
                 for wanted, key in zip(KINDS, keys)]
        text += [f"By kind, the totals match sign-off's own split in ``report.json`` within "
                 f"{max(0.001, *(abs(value) for value in split)):.3f} mW.", ""]
    text += ["Clock gates", section * 11, "",
             f"The enable duty is the share of cycles in which the gate was enabled in the workload run of "
             f"``{gates_name}``. The flops of a gate are the register clock pins for which it is the nearest "
             "gate above them, and their power is the registers' whole power.", ""]
    text += gate_table(rows, instances, kinds, tree, sinks, gates)
    text += ["Logic power by register group", section * 29, "",
             "Each combinational cell is charged in equal parts to the register groups, memories and clock "
             "gates that its output reaches first. The table lists the ten groups with the most logic power.", ""]
    text += list_table(["Register group", "Logic power (mW)"],
                       [[code(group), mw(value)] for group, value in logic.most_common(10)])
    (output / "breakdown.rst").write_text("\n".join(text))
    if before is not None:
        after = {group: value for group, (_, value) in groups.items()}
        (output / "change.rst").write_text(change_text(before, after, args.before, run_name))
    print(f"instances {total:.3f} mW, groups {grouped:.3f} mW, report.json power_mw {figure:.3f} mW")
    return output / "breakdown.rst"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--gates", required=True, help="bench log with the clock gates' enable counts")
    parser.add_argument("--stdcells", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--liberty", action="append", default=[], help="typical Liberty of a macro")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--scope", default="slsc_tb.dut")
    parser.add_argument("--before", help="earlier breakdown.tsv to compare with")
    parser.add_argument("--run-name", help="the run's name in the tables, if not its folder")
    parser.add_argument("--gates-name", help="the bench log's name in the tables, if not its path")
    parser.add_argument("--headings", default="=-", help="underline characters of the title and the sections")
    parser.add_argument("-o", "--output", required=True, help="output folder")
    args = parser.parse_args()
    try:
        path = build(args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"POWER BREAKDOWN FAIL: {type(error).__name__ + ': ' if not isinstance(error, InputError) else ''}{error}")
        return 1
    print(f"POWER BREAKDOWN PASS: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
