import argparse
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
FANOUT_LIMIT = 8
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en"}


class NotFound(Exception):
    pass


# library views
def read_lef(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    code = disjunction()
    return eval(f"lambda v, M: {code}")


def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        functions = {}
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            if re.search(r"\b(IQ|IQN|int_\w+)\b", function):
                sequential = True
            functions[pin] = liberty_expression(function)
        cells[name] = (sequential, functions)
    return cells


# connectivity
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    outputs = set()
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not words[-1].endswith(";"):
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1]] = statement[2]
            elif section == "PINS" and statement[0] == "-" and "DIRECTION" in statement:
                if statement[statement.index("DIRECTION") + 1] == "OUTPUT":
                    outputs.add(statement[1])
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    return masters, nets, outputs


class Design:
    def __init__(self, def_path, lefs, liberties):
        self.directions = read_lef(lefs)
        self.cells = {}
        for liberty in liberties:
            self.cells.update(read_liberty(liberty))
        self.masters, nets, outputs = read_def(def_path)
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.port_net = {}
        for net, pins in nets.items():
            self.loads[net] = 0
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_net[plain(pin)] = net
                    if pin not in outputs:
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins[(inst, pin)] = net
                direction = self.directions.get(self.masters[inst], {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net] += 1
        self.inputs = {}
        for (inst, pin), net in self.pins.items():
            self.inputs.setdefault(inst, {})[pin] = net
        self.by_name = {plain(inst): inst for inst in self.masters}

    def register(self, name):
        matches = [inst for key, inst in self.by_name.items() if key.split("$")[0] == name]
        if len(matches) != 1:
            raise NotFound(f"register {name}: {len(matches)} flops")
        return matches[0]

    def pin_net(self, inst, pin):
        net = self.pins.get((inst, pin))
        if net is None:
            raise NotFound(f"{plain(inst)}/{pin} has no net")
        return net

    def sequential(self, inst):
        cell = self.cells.get(self.masters[inst])
        return cell is None or cell[0]


# simulation
class Simulation:
    def __init__(self, design, fields, seed):
        self.design = design
        self.rng = random.Random(seed)
        self.values = {}
        self.depth = {}
        self.fixed = dict(fields)

    def start(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return 0
        inst, pin = driver
        if inst == "PIN":
            return 0 if plain(pin) in HELD_LOW else self.rng.getrandbits(WIDTH)
        master = self.design.masters[inst]
        if master.startswith("sg13g2_tiehi"):
            return MASK
        if master.startswith("sg13g2_tielo"):
            return 0
        if pin == "Q_N":
            twin = self.design.pins.get((inst, "Q"))
            if twin is not None:
                return ~self.value(twin) & MASK
        return self.rng.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.fixed:
                self.values[current] = self.fixed[current]
                self.depth[current] = 0
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None or driver[0] == "PIN" or self.design.sequential(driver[0]):
                self.values[current] = self.start(current)
                self.depth[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            function = self.design.cells[self.design.masters[inst]][1][pin]
            inputs = {p: n for p, n in self.design.inputs[inst].items() if n != current}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}, MASK)
            self.depth[current] = 1 + max((self.depth[n] for n in inputs.values()), default=0)
            stack.pop()
        return self.values[net]


def pack(bits):
    word = 0
    for index, bit in enumerate(bits):
        if bit:
            word |= 1 << index
    return word


def bit(words, position):
    return pack([(word >> position) & 1 for word in words])


def signed(word, width):
    return word - (1 << width) if word >> (width - 1) & 1 else word


# tasks
class Task:
    def __init__(self, design, seed):
        self.design = design
        self.seed = seed
        self.fields = {}
        self.words = {}

    def field(self, name, registers, words):
        for position, register in enumerate(registers):
            net = self.design.pin_net(self.design.register(register), "Q")
            self.fields[net] = bit(words, position)
        self.words[name] = words

    def port(self, name, ports, words):
        for position, port in enumerate(ports):
            if port not in self.design.port_net:
                raise NotFound(f"port {port} has no net")
            self.fields[self.design.port_net[port]] = bit(words, position)
        self.words[name] = words

    def run(self, endpoints):
        self.simulation = Simulation(self.design, self.fields, self.seed)
        for net in endpoints:
            self.simulation.value(net)
        return self.simulation

    def check(self, label, net, reference):
        if self.simulation.value(net) != pack(reference):
            raise NotFound(f"{label}: {plain(net)} does not compute the reference")

    def search(self, label, reference, required=True):
        target = pack(reference)
        found = []
        for net, value in self.simulation.values.items():
            if self.design.driver.get(net, ("PIN",))[0] == "PIN":
                continue
            if value == target:
                found.append((self.simulation.depth[net], 0, self.design.loads.get(net, 0), net))
            elif value == ~target & MASK:
                found.append((self.simulation.depth[net], 1, self.design.loads.get(net, 0), net))
        if not found:
            if required:
                raise NotFound(f"{label}: no net matches")
            return None
        # a net at the fanout limit cannot take the new load
        depth, inverted, loads, net = min(found, key=lambda item: (item[2] >= FANOUT_LIMIT, item[1], item[0],
                                                                   item[2], item[3]))
        if loads >= FANOUT_LIMIT:
            raise NotFound(f"{label}: every matching net is at the fanout limit, such as {plain(net)}")
        return net, inverted, depth, len(found)

    # nets whose union is the reference, each one implying it
    def cover(self, label, reference, most=6):
        target = pack(reference)
        best = {}
        for net, value in self.simulation.values.items():
            if self.design.loads.get(net, 0) >= FANOUT_LIMIT or self.design.driver.get(net, ("PIN",))[0] == "PIN":
                continue
            for inverted, term in ((0, value), (1, ~value & MASK)):
                if not term or term & ~target:
                    continue
                key = (inverted, self.simulation.depth[net], self.design.loads.get(net, 0), net)
                if term not in best or key < best[term]:
                    best[term] = key
        values = sorted(best, key=lambda value: best[value])

        # smallest cover first, each pick covering the lowest vector left open
        def extend(chosen, covered, size):
            left = target & ~covered
            if not left:
                return chosen
            if len(chosen) == size:
                return None
            lowest = left & -left
            for value in values:
                if value & lowest:
                    result = extend(chosen + [value], covered | value, size)
                    if result:
                        return result
            return None

        for size in range(1, most + 1):
            chosen = extend([], 0, size)
            if chosen:
                return [(best[value][3], best[value][0]) for value in chosen]
        raise NotFound(f"{label}: no {most} nets with fanout to spare cover it")


def align_task(design, unit, lag, seed):
    task = Task(design, seed)
    rng = random.Random(seed)
    exponents = [(index // 16, index % 16) for index in range(256)]
    exponents += [(rng.randrange(16), rng.randrange(16)) for _ in range(WIDTH - 256)]
    sums = [rng.getrandbits(20) for _ in range(WIDTH)]
    task.field("read_sum", [f"{unit}.read_sum[{k}]" for k in range(20)], sums)
    task.field("exp_i", [f"u_recip.g_lag[{lag}].exponent_i[{k}]" for k in range(4)], [e[0] for e in exponents])
    task.field("exp_j", [f"u_recip.current_exponent[{k}]" for k in range(4)], [e[1] for e in exponents])
    flops = {k: design.register(f"{unit}.align_sum[{k}]") for k in range(17)}
    endpoints = {k: design.pin_net(flop, "D") for k, flop in flops.items()}
    task.run(endpoints.values())

    shifts = [i + j for i, j in exponents]
    shifted = [((signed(value, 20) << shift) & ((1 << 21) - 1)) for value, shift in zip(sums, shifts)]
    for k, net in endpoints.items():
        task.check(f"{unit} align_sum[{k}] D", net, [(x >> (k + 4)) & 1 for x in shifted])

    found = {"align_flop": flops, "align_sum_d": endpoints}
    for k in range(2):
        found[f"shift{k}"] = task.search(f"{unit} shift bit {k}", [(s >> k) & 1 for s in shifts])
    found["shift_high"] = task.cover(f"{unit} shift of 4 or more", [s >= 4 for s in shifts])
    for k in range(4):
        found[f"read_sum{k}"] = task.search(f"{unit} read_sum[{k}]", [(value >> k) & 1 for value in sums])
    return found


def clip_task(design, unit, seed):
    task = Task(design, seed)
    rng = random.Random(seed)
    means, terms, firsts = [], [], []
    for index in range(WIDTH):
        first = rng.random() < 0.2
        term = rng.getrandbits(19)
        if index % 4 == 0:
            # near the clip limits
            edge = rng.choice([(1 << 20) - 1, -(1 << 20)])
            mean = edge - signed(term, 19) + rng.randint(-2, 2)
            mean = max(-(1 << 20), min((1 << 20) - 1, mean)) & ((1 << 21) - 1)
        else:
            mean = rng.getrandbits(21)
        means.append(mean)
        terms.append(term)
        firsts.append(int(first))
    task.field("acc_mean", [f"{unit}.acc_mean[{k}]" for k in range(21)], means)
    task.field("term", [f"{unit}.term[{k}]" for k in range(19)], terms)
    task.field("term_first", [f"{unit}.term_first"], firsts)
    task.field("term_valid", [f"{unit}.term_valid"], [rng.getrandbits(1) for _ in range(WIDTH)])
    endpoints = {k: design.pin_net(design.register(f"{unit}.acc_mean[{k}]"), "D") for k in range(21)}
    valid = design.pin_net(design.register(f"{unit}.term_valid"), "Q")
    task.run(list(endpoints.values()) + [valid])

    totals = [(0 if first else signed(mean, 21)) + signed(term, 19) for mean, term, first in zip(means, terms, firsts)]
    high = [total > (1 << 20) - 1 for total in totals]
    low = [total < -(1 << 20) for total in totals]
    clipped = [max(-(1 << 20), min((1 << 20) - 1, total)) & ((1 << 21) - 1) for total in totals]
    for k, net in endpoints.items():
        task.check(f"{unit} acc_mean[{k}] D", net, [(x >> k) & 1 for x in clipped])
    if not any(high) or not any(low):
        raise NotFound(f"{unit}: the vectors never clip both ways")

    found = {"clip": task.search(f"{unit} clip", [h or l for h, l in zip(high, low)], required=False)}
    if found["clip"] is None:
        found["clip_high"] = task.search(f"{unit} clip high", high)
        found["clip_low"] = task.search(f"{unit} clip low", low)
    found["term_valid"] = task.search(f"{unit} term_valid", task.words["term_valid"])
    return found


# cells between one net and an endpoint, for a copy on another net
def cone_cells(design, sources, endpoint):
    cells = []
    seen = set()

    def visit(net):
        driver = design.driver.get(net)
        if net in sources or driver is None or driver[0] == "PIN" or design.sequential(driver[0]):
            return net in sources
        inst = driver[0]
        if inst in seen:
            return inst in cells
        seen.add(inst)
        hit = False
        for pin, input_net in design.inputs[inst].items():
            if input_net != net and pin not in ("VDD", "VSS") and visit(input_net):
                hit = True
        if hit:
            cells.append(inst)
        return hit

    visit(endpoint)
    return cells


def copy_value(design, simulation, cells, sources, value):
    values = {}
    for inst in cells:
        _, functions = design.cells[design.masters[inst]]
        pins = {}
        output = None
        for pin, net in design.inputs[inst].items():
            if pin in functions:
                output = net
            elif pin not in ("VDD", "VSS"):
                pins[pin] = value if net in sources else values.get(net, simulation.values.get(net))
        pin_name = next(iter(functions))
        values[output] = functions[pin_name](pins, MASK)
    return values


# a synchronized reset, bypassed in test mode
def reset_word(task, rng, unit, port):
    count = range(WIDTH)
    task.port("test_mode", ["test_mode"], [int(rng.random() < 0.2) for _ in count])
    task.port("reset_port", [port], [int(rng.random() < 0.8) for _ in count])
    task.field("sync", [f"{unit}.sync_stages[1]"], [int(rng.random() < 0.8) for _ in count])
    words = task.words
    words["reset"] = [p if m else s for m, p, s in zip(words["test_mode"], words["reset_port"], words["sync"])]


def register_task(design, seed):
    task = Task(design, seed)
    rng = random.Random(seed)

    def word_address():
        return (rng.choice([0, 1, 2, 2, 2, 3, rng.randrange(64)]) << 2) | rng.randrange(4)

    count = range(WIDTH)
    task.port("araddr", [f"s_axil_araddr[{k}]" for k in range(8)], [word_address() for _ in count])
    task.port("awaddr", [f"s_axil_awaddr[{k}]" for k in range(8)], [word_address() for _ in count])
    for name in ("arvalid", "awvalid", "wvalid"):
        task.port(name, [f"s_axil_{name}"], [int(rng.random() < 0.7) for _ in count])
    task.port("wstrb", [f"s_axil_wstrb[{k}]" for k in range(4)], [rng.getrandbits(4) for _ in count])
    task.port("wdata", [f"s_axil_wdata[{k}]" for k in range(32)], [rng.getrandbits(32) for _ in count])
    for name in ("read_ready", "write_ready"):
        task.field(name, [f"u_reg_if.{name}"], [int(rng.random() < 0.7) for _ in count])
    reset_word(task, rng, "u_reg_reset", "reg_rst_n")
    task.field("read_value1", ["u_reg_if.read_value[1]"], [rng.getrandbits(1) for _ in count])
    task.field("max_lag1", ["u_reg_if.max_lag[1]"], [rng.getrandbits(1) for _ in count])
    task.field("lines1", ["u_reg_if.lines_active[1]"], [rng.getrandbits(1) for _ in count])
    read_flop = design.register("u_reg_if.read_value[1]")
    clear_flop = design.register("u_reg_if.status_clear")
    read_d = design.pin_net(read_flop, "D")
    clear_d = design.pin_net(clear_flop, "D")
    lag_d = design.pin_net(design.register("u_reg_if.max_lag[1]"), "D")
    task.run([read_d, clear_d, lag_d])

    words = task.words
    read_word = [a >> 2 for a in words["araddr"]]
    write_word = [a >> 2 for a in words["awaddr"]]
    read_fire = [r & v for r, v in zip(words["read_ready"], words["arvalid"])]
    write_fire = [r & a & d for r, a, d in zip(words["write_ready"], words["awvalid"], words["wvalid"])]
    write_status = [f & (word == 2) & (s & 1) for f, word, s in zip(write_fire, write_word, words["wstrb"])]
    select = [m if word == 0 else l if word == 1 else 0 for word, m, l in zip(read_word, words["max_lag1"], words["lines1"])]
    task.check("read_value[1] D", read_d, [r & (s if f else q) for r, f, s, q in
                                           zip(words["reset"], read_fire, select, words["read_value1"])])
    task.check("status_clear D", clear_d, [(not r) or (c & (d & 1)) for r, c, d in
                                           zip(words["reset"], write_status, words["wdata"])])

    found = {"read_flop": read_flop, "read_d": read_d, "clear_flop": clear_flop}
    found["read_status"] = task.search("read address of STATUS", [word == 2 for word in read_word])
    found["read_fire"] = task.search("read accepted", read_fire)
    found["running"] = task.search("register reset released", words["reset"])
    for key in ("read_status", "read_fire", "running"):
        if found[key][1]:
            raise NotFound(f"{key}: found inverted only, as {plain(found[key][0])}")

    # The second clear is the first one's logic on bit 1 of the write data.
    data0 = [(d >> 0) & 1 for d in words["wdata"]]
    data1 = [(d >> 1) & 1 for d in words["wdata"]]
    sources = {net for net, value in task.simulation.values.items() if value == pack(data0)}
    cells = cone_cells(design, sources, clear_d)
    target = task.search("write data bit 1", data1)
    if not cells or target[1]:
        raise NotFound("no copy of the clear logic for write data bit 1")
    copied = copy_value(design, task.simulation, cells, sources, task.simulation.values[target[0]])
    reference = [(not r) or (c & ((d >> 1) & 1)) for r, c, d in zip(words["reset"], write_status, words["wdata"])]
    if copied.get(clear_d) != pack(reference):
        raise NotFound("the copied clear logic does not compute the second clear")
    found["clear_copy"] = [(inst, sorted(net for net in design.inputs[inst].values() if net in sources))
                           for inst in cells]
    found["clear_data"] = target
    return found


def status_task(design, seed):
    task = Task(design, seed)
    rng = random.Random(seed)
    count = range(WIDTH)
    reset_word(task, rng, "u_core_reset", "core_rst_n")
    task.field("clear", ["u_reg_if.status_clear"], [rng.getrandbits(1) for _ in count])
    set_seen_d = design.pin_net(design.register("u_status.set_seen"), "D")
    clear_seen_d = design.pin_net(design.register("u_status.clear_seen"), "D")
    task.run([set_seen_d, clear_seen_d])
    words = task.words
    task.check("clear_seen D", clear_seen_d, [r & c for r, c in zip(words["reset"], words["clear"])])
    found = {"core_reset": task.search("core reset", [1 - r for r in words["reset"]])}
    gate = design.by_name.get("u_status.u_status_gate.u_cell")
    if gate is None:
        raise NotFound("u_status.u_status_gate.u_cell is missing")
    found["gate"] = gate
    for name in ("frame_error", "set_seen"):
        found[name] = design.register(f"u_status.{name}")
    return found


# ECO C: where truncation enters each lag unit's align stage
# A net that carries the rounding bit alone is forced to round nothing. Where
# synthesis folded the bit into the shifter's last level, the bit sits in two
# nets, one for even shifts and one for odd, each forced under its own shift
# parity.
def truncate_task(design, unit, lag, seed):
    task = Task(design, seed)
    rng = random.Random(seed)
    exponents = [(index // 16, index % 16) for index in range(256)]
    exponents += [(rng.randrange(16), rng.randrange(16)) for _ in range(WIDTH - 256)]
    sums = [rng.getrandbits(20) for _ in range(WIDTH)]
    task.field("read_sum", [f"{unit}.read_sum[{k}]" for k in range(20)], sums)
    task.field("exp_i", [f"u_recip.g_lag[{lag}].exponent_i[{k}]" for k in range(4)], [e[0] for e in exponents])
    task.field("exp_j", [f"u_recip.current_exponent[{k}]" for k in range(4)], [e[1] for e in exponents])
    flops = {k: design.register(f"{unit}.align_sum[{k}]") for k in range(17)}
    endpoints = {k: design.pin_net(flop, "D") for k, flop in flops.items()}
    simulation = task.run(endpoints.values())

    shifts = [i + j for i, j in exponents]
    shifted = [((signed(value, 20) << shift) & ((1 << 21) - 1)) for value, shift in zip(sums, shifts)]
    rounded = [min(signed(x >> 4, 17) + ((x >> 3) & 1), 65535) & 0x1FFFF for x in shifted]
    for k, net in endpoints.items():
        task.check(f"{unit} align_sum[{k}] D", net, [(x >> k) & 1 for x in rounded])
    truncated = {k: pack([(x >> (k + 4)) & 1 for x in shifted]) for k in endpoints}

    def truncates(forced):
        fields = dict(task.fields)
        fields.update(forced)
        trial = Simulation(design, fields, seed)
        return all(trial.value(net) == truncated[k] for k, net in endpoints.items())

    def usable(net):
        return design.driver.get(net, ("PIN",))[0] != "PIN" and design.loads.get(net, 0) < FANOUT_LIMIT

    round_bit = pack([(x >> 3) & 1 for x in shifted])
    for net, value in sorted(simulation.values.items()):
        if not usable(net) or value not in (round_bit, ~round_bit & MASK):
            continue
        inverted = int(value != round_bit)
        if truncates({net: MASK if inverted else 0}):
            return {"round": (net, inverted, simulation.depth[net], 1)}

    # split by shift parity, below a shift of four
    parity = pack([s & 1 for s in shifts])
    low = pack([s < 4 for s in shifts])
    even = ~parity & low & MASK
    odd = parity & low
    not_round = ~round_bit & MASK
    select = {}
    for net, value in simulation.values.items():
        if usable(net) and value in (parity, ~parity & MASK):
            key = "odd" if value == parity else "even"
            if key not in select or simulation.depth[net] < simulation.depth[select[key]]:
                select[key] = net
    if len(select) < 2:
        raise NotFound(f"{unit}: no single rounding net and no shift parity net")
    evens = [net for net, value in simulation.values.items() if usable(net) and value & even == not_round & even]
    odds = [net for net, value in simulation.values.items() if usable(net) and value & odd == not_round & odd]
    for even_net in sorted(evens, key=lambda net: simulation.depth[net]):
        for odd_net in sorted(odds, key=lambda net: simulation.depth[net]):
            forced = {even_net: simulation.values[even_net] | even, odd_net: simulation.values[odd_net] | odd}
            if even_net != odd_net and truncates(forced):
                return {"round_even": (even_net, 1, simulation.depth[even_net], len(evens)),
                        "round_odd": (odd_net, 1, simulation.depth[odd_net], len(odds)),
                        "shift_even": (select["even"], 0, simulation.depth[select["even"]], 1),
                        "shift_odd": (select["odd"], 0, simulation.depth[select["odd"]], 1)}
    raise NotFound(f"{unit}: no net pair carries the rounding bit")


# the register bit's write, reset and read, beside max_lag's
def register_c_task(design, seed):
    task = Task(design, seed)
    rng = random.Random(seed)

    def word_address():
        return (rng.choice([0, 0, 1, 2, 3, rng.randrange(64)]) << 2) | rng.randrange(4)

    count = range(WIDTH)
    task.port("araddr", [f"s_axil_araddr[{k}]" for k in range(8)], [word_address() for _ in count])
    task.port("awaddr", [f"s_axil_awaddr[{k}]" for k in range(8)], [word_address() for _ in count])
    for name in ("arvalid", "awvalid", "wvalid"):
        task.port(name, [f"s_axil_{name}"], [int(rng.random() < 0.7) for _ in count])
    task.port("wstrb", [f"s_axil_wstrb[{k}]" for k in range(4)], [rng.getrandbits(4) for _ in count])
    task.port("wdata", [f"s_axil_wdata[{k}]" for k in range(32)], [rng.getrandbits(32) for _ in count])
    for name in ("read_ready", "write_ready"):
        task.field(name, [f"u_reg_if.{name}"], [int(rng.random() < 0.7) for _ in count])
    reset_word(task, rng, "u_reg_reset", "reg_rst_n")
    task.field("max_lag0", ["u_reg_if.max_lag[0]"], [rng.getrandbits(1) for _ in count])
    task.field("lines4", ["u_reg_if.lines_active[4]"], [rng.getrandbits(1) for _ in count])
    task.field("read_value4", ["u_reg_if.read_value[4]"], [rng.getrandbits(1) for _ in count])
    lag_flop = design.register("u_reg_if.max_lag[0]")
    read_flop = design.register("u_reg_if.read_value[4]")
    lag_d = design.pin_net(lag_flop, "D")
    read_d = design.pin_net(read_flop, "D")
    others = [design.pin_net(design.register(name), "D") for name in
              ("u_reg_if.lines_active[4]", "u_reg_if.read_value[0]", "u_reg_if.read_value[8]")]
    task.run([lag_d, read_d] + others)

    words = task.words
    reset = words["reset"]
    write_fire = [r & a & d for r, a, d in zip(words["write_ready"], words["awvalid"], words["wvalid"])]
    write_low = [f & ((a >> 2) == 0) & (s & 1) for f, a, s in zip(write_fire, words["awaddr"], words["wstrb"])]
    read_fire = [r & v for r, v in zip(words["read_ready"], words["arvalid"])]
    read_word = [a >> 2 for a in words["araddr"]]

    # max_lag[0] resets to 0 exactly as the new bit does
    task.check("max_lag[0] D", lag_d, [r & ((d & 1) if w else q) for r, w, d, q in
                                       zip(reset, write_low, words["wdata"], words["max_lag0"])])
    select = [l if word == 1 else 0 for word, l in zip(read_word, words["lines4"])]
    task.check("read_value[4] D", read_d, [r & (s if f else q) for r, f, s, q in
                                           zip(reset, read_fire, select, words["read_value4"])])

    found = {"lag_flop": lag_flop, "read_flop": read_flop, "read_d": read_d}
    found["write_low"] = task.search("CTRL write of byte 0", write_low)
    found["running"] = task.search("register reset released", reset)
    found["data4"] = task.search("write data bit 4", [(d >> 4) & 1 for d in words["wdata"]])
    read_ctrl = [r & f & (word == 0) for r, f, word in zip(reset, read_fire, read_word)]
    found["read_ctrl"] = task.search("CTRL read accepted", read_ctrl, required=False)
    if found["read_ctrl"] is None:
        del found["read_ctrl"]
        found["read_ctrl_address"] = task.search("read address of CTRL", [word == 0 for word in read_word])
        found["read_fire"] = task.search("read accepted while running", [r & f for r, f in zip(reset, read_fire)])
    return found


# row start, the pair valid of lag 1, and the core reset
def schedule_task(design, seed):
    task = Task(design, seed)
    rng = random.Random(seed)
    count = range(WIDTH)
    task.field("max_lag0", ["u_reg_if.max_lag[0]"], [rng.getrandbits(1) for _ in count])
    task.field("row_max_lag0", ["u_sched.row_max_lag[0]"], [rng.getrandbits(1) for _ in count])
    row_flop = design.register("u_sched.row_max_lag[0]")
    row_d = design.pin_net(row_flop, "D")
    simulation = task.run([row_d])
    words = task.words
    new, old, target = pack(words["max_lag0"]), pack(words["row_max_lag0"]), simulation.value(row_d)
    starts = []
    for net, value in simulation.values.items():
        if design.driver.get(net, ("PIN",))[0] == "PIN" or design.loads.get(net, 0) >= FANOUT_LIMIT:
            continue
        if value not in (0, MASK) and (value & new) | (~value & old & MASK) == target:
            starts.append((simulation.depth[net], design.loads[net], net))
    if not starts:
        raise NotFound("no row start net with fanout to spare loads row_max_lag[0]")
    depth, _, start = min(starts)
    found = {"row_flop": row_flop, "start": (start, 0, depth, len(starts))}
    valid = design.pin_net(design.register("u_pair_buffer.delay_valid[4][0]"), "Q")
    if design.loads.get(valid, 0) >= FANOUT_LIMIT:
        raise NotFound(f"pair_valid[0] ({plain(valid)}) is at the fanout limit")
    found["pair_valid0"] = valid
    return found


# ECO D: the clamp bit's write and read, beside truncate's
# CTRL bit 5 is reserved in the layout, so its read register loads 0 for
# CTRL and lines_active[5] for LINES.
def register_d_task(design, seed):
    task = Task(design, seed)
    rng = random.Random(seed)

    def word_address():
        return (rng.choice([0, 0, 1, 2, 3, rng.randrange(64)]) << 2) | rng.randrange(4)

    count = range(WIDTH)
    task.port("araddr", [f"s_axil_araddr[{k}]" for k in range(8)], [word_address() for _ in count])
    task.port("awaddr", [f"s_axil_awaddr[{k}]" for k in range(8)], [word_address() for _ in count])
    for name in ("arvalid", "awvalid", "wvalid"):
        task.port(name, [f"s_axil_{name}"], [int(rng.random() < 0.7) for _ in count])
    task.port("wstrb", [f"s_axil_wstrb[{k}]" for k in range(4)], [rng.getrandbits(4) for _ in count])
    task.port("wdata", [f"s_axil_wdata[{k}]" for k in range(32)], [rng.getrandbits(32) for _ in count])
    for name in ("read_ready", "write_ready"):
        task.field(name, [f"u_reg_if.{name}"], [int(rng.random() < 0.7) for _ in count])
    reset_word(task, rng, "u_reg_reset", "reg_rst_n")
    task.field("truncate", ["u_reg_if.truncate"], [rng.getrandbits(1) for _ in count])
    task.field("lines5", ["u_reg_if.lines_active[5]"], [rng.getrandbits(1) for _ in count])
    task.field("read_value5", ["u_reg_if.read_value[5]"], [rng.getrandbits(1) for _ in count])
    truncate_flop = design.register("u_reg_if.truncate")
    read_flop = design.register("u_reg_if.read_value[5]")
    truncate_d = design.pin_net(truncate_flop, "D")
    read_d = design.pin_net(read_flop, "D")
    others = [design.pin_net(design.register(f"u_reg_if.read_value[{k}]"), "D") for k in range(9) if k != 5]
    others.append(design.pin_net(design.register("u_reg_if.max_lag[0]"), "D"))
    others.append(design.pin_net(design.register("u_reg_if.lines_active[5]"), "D"))
    task.run([truncate_d, read_d] + others)

    words = task.words
    reset = words["reset"]
    write_fire = [r & a & d for r, a, d in zip(words["write_ready"], words["awvalid"], words["wvalid"])]
    write_low = [f & ((a >> 2) == 0) & (s & 1) for f, a, s in zip(write_fire, words["awaddr"], words["wstrb"])]
    read_fire = [r & v for r, v in zip(words["read_ready"], words["arvalid"])]
    read_word = [a >> 2 for a in words["araddr"]]

    # truncate resets to 0 exactly as the new bit does, from bit 4 of a CTRL write
    task.check("truncate D", truncate_d, [r & (((d >> 4) & 1) if w else q) for r, w, d, q in
                                          zip(reset, write_low, words["wdata"], words["truncate"])])
    select = [l if word == 1 else 0 for word, l in zip(read_word, words["lines5"])]
    task.check("read_value[5] D", read_d, [r & (s if f else q) for r, f, s, q in
                                           zip(reset, read_fire, select, words["read_value5"])])

    found = {"read_flop": read_flop, "read_d": read_d}
    found["write_low"] = task.search("CTRL write of byte 0", write_low)
    found["running"] = task.search("register reset released", reset)
    found["data5"] = task.search("write data bit 5", [(d >> 5) & 1 for d in words["wdata"]])
    read_ctrl = [r & f & (word == 0) for r, f, word in zip(reset, read_fire, read_word)]
    found["read_ctrl"] = task.search("CTRL read accepted", read_ctrl, required=False)
    if found["read_ctrl"] is None:
        del found["read_ctrl"]
        found["read_ctrl_address"] = task.search("read address of CTRL", [word == 0 for word in read_word])
        found["read_fire"] = task.search("read accepted while running", [r & f for r, f in zip(reset, read_fire)])
    return found


# the load enable of a register that takes a field of another one
def load_enable(design, seed, register, source):
    task = Task(design, seed)
    rng = random.Random(seed)
    count = range(WIDTH)
    task.field("new", [source], [rng.getrandbits(1) for _ in count])
    task.field("old", [register], [rng.getrandbits(1) for _ in count])
    flop = design.register(register)
    d = design.pin_net(flop, "D")
    simulation = task.run([d])
    new, old, target = pack(task.words["new"]), pack(task.words["old"]), simulation.value(d)
    enables = []
    for net, value in simulation.values.items():
        if design.driver.get(net, ("PIN",))[0] == "PIN" or design.loads.get(net, 0) >= FANOUT_LIMIT:
            continue
        if value not in (0, MASK) and (value & new) | (~value & old & MASK) == target:
            enables.append((simulation.depth[net], design.loads[net], net))
    if not enables:
        raise NotFound(f"no enable net with fanout to spare loads {register} from {source}")
    depth, _, enable = min(enables)
    return (enable, 0, depth, len(enables))


# the row stages of the scheduler, the pair buffer and the pixel unit, and
# the pixel register's data
def clamp_stages_task(design, seed):
    found = {"u_sched": {}, "u_pair_buffer": {}, "u_pixel": {}}
    found["u_sched"]["start"] = load_enable(design, seed, "u_sched.row_max_lag[0]", "u_reg_if.max_lag[0]")
    found["u_sched"]["row_flop"] = design.register("u_sched.row_max_lag[0]")
    found["u_pair_buffer"]["tag_enable"] = load_enable(design, seed + 1, "u_pair_buffer.row_tag_max_lag[0]",
                                                       "u_sched.row_max_lag[0]")
    found["u_pair_buffer"]["tag_flop"] = design.register("u_pair_buffer.row_tag_max_lag[0]")
    found["u_pixel"]["row_enable"] = load_enable(design, seed + 2, "u_pixel.row_line[0]",
                                                 "u_pair_buffer.row_tag_line[0]")
    found["u_pixel"]["row_flop"] = design.register("u_pixel.row_line[0]")

    # each output bit loads the sum register's bit while sum_valid is high
    task = Task(design, seed + 3)
    rng = random.Random(seed + 3)
    count = range(WIDTH)
    task.field("sum", [f"u_pixel.lag_sum[{k}]" for k in range(16)], [rng.getrandbits(16) for _ in count])
    task.field("valid", ["u_pixel.sum_valid"], [rng.getrandbits(1) for _ in count])
    task.field("pixel", [f"u_pixel.m_pix_tdata[{k}]" for k in range(16)], [rng.getrandbits(16) for _ in count])
    flops = [design.register(f"u_pixel.m_pix_tdata[{k}]") for k in range(16)]
    ends = [design.pin_net(flop, "D") for flop in flops]
    task.run(ends)
    words = task.words
    for k, net in enumerate(ends):
        task.check(f"m_pix_tdata[{k}] D", net, [((s >> k) & 1) if v else ((p >> k) & 1) for s, v, p in
                                                zip(words["sum"], words["valid"], words["pixel"])])
    found["u_pixel"]["sum_flop"] = {k: design.register(f"u_pixel.lag_sum[{k}]") for k in range(16)}
    found["u_pixel"]["pixel_flop"] = {k: flop for k, flop in enumerate(flops)}
    return found


# output
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, found):
    lines = []
    for unit, items in found.items():
        for key, value in items.items():
            if isinstance(value, list):
                terms = " ".join(f"[list {tcl_word(a)} {tcl_word(' '.join(b)) if isinstance(b, list) else b}]"
                                 for a, b in value)
                lines.append(f"dict set eco_nets {unit} {key} [list {terms}]")
            elif isinstance(value, dict):
                for index, net in value.items():
                    lines.append(f"dict set eco_nets {unit} {key}{index} {tcl_word(net)}")
            elif isinstance(value, tuple):
                net, inverted, depth, count = value
                lines.append(f"dict set eco_nets {unit} {key} [list {tcl_word(net)} {inverted}]")
            elif value is not None:
                lines.append(f"dict set eco_nets {unit} {key} {tcl_word(value)}")
    Path(path).write_text("\n".join(lines) + "\n")


def describe(found):
    for unit, items in found.items():
        for key, value in items.items():
            if isinstance(value, list):
                terms = " ".join(plain(a) if isinstance(b, list) else ("~" if b else "") + plain(a) for a, b in value)
                print(f"{unit:10s} {key:14s} {terms}")
            elif isinstance(value, tuple):
                net, inverted, depth, count = value
                polarity = "inverted" if inverted else "true"
                print(f"{unit:10s} {key:14s} {plain(net):40s} {polarity:8s} depth {depth:2d}, {count} matches")
            elif value is None:
                print(f"{unit:10s} {key:14s} none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", choices=["a", "b", "c", "d"], action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        design = Design(args.def_path, args.lef, args.liberty)
        found = {}
        if "a" in args.eco:
            for lag in range(1, 7):
                found[f"u_lag{lag}"] = align_task(design, f"u_lag{lag}", lag, args.seed + lag)
        if "b" in args.eco:
            for lag in range(1, 7):
                found.setdefault(f"u_lag{lag}", {}).update(clip_task(design, f"u_lag{lag}", args.seed + 10 + lag))
            found["u_reg_if"] = register_task(design, args.seed + 20)
            found["u_status"] = status_task(design, args.seed + 21)
        if "c" in args.eco:
            for lag in range(1, 7):
                found[f"u_lag{lag}"] = truncate_task(design, f"u_lag{lag}", lag, args.seed + 30 + lag)
            found["u_reg_if"] = register_c_task(design, args.seed + 40)
            found["u_sched"] = schedule_task(design, args.seed + 41)
        if "d" in args.eco:
            found["u_reg_if"] = register_d_task(design, args.seed + 50)
            found.update(clamp_stages_task(design, args.seed + 51))
    except NotFound as error:
        print(f"NET SEARCH FAIL: {error}")
        return 1
    describe(found)
    write_tcl(args.out, found)
    print(f"NET SEARCH PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
