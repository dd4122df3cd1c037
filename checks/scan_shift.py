import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
RESET_PORTS = {"core_rst_n", "reg_rst_n"}
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TIME_LIMIT = 110


def net_name(text):
    return re.sub(r"\s+", "", text).lstrip("\\")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    statements = text.split(";")
    cells = {}
    drivers = {}
    for index, statement in enumerate(statements):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("module", "input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            target, source = statement.split(None, 1)[1].split("=", 1)
            drivers[net_name(target)] = ("assign", net_name(source))
            continue
        master, name = words[0], net_name(words[1])
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", words[2])}
        cells[name] = (master, pins, index)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers, statements


class Netlist:
    def __init__(self, path, muxes=None):
        self.cells, self.drivers, self.statements = read_netlist(path)
        self.roots = {}
        self.muxes = muxes or {}

    # follow buffers and inverters back, and clock gates too if asked
    def source(self, net, through_gates=False):
        inverted = False
        while net in self.drivers:
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            master, pins, _ = self.cells[name]
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            elif master.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted = not inverted
            elif through_gates and master.startswith("sg13g2_slgcp"):
                net = pins["CLK"]
            else:
                return net, inverted, name
        return net, inverted, None

    def clock(self, flop):
        net = self.cells[flop][1]["CLK"]
        if net not in self.roots:
            root, _, cell = self.source(net, through_gates=True)
            self.roots[net] = root if cell is None else f"{self.cells[cell][0]} {cell}"
        return self.roots[net]

    def scan_flops(self):
        return [name for name, (_, pins, _) in self.cells.items() if "SCD" in pins]

    # scan_out[k] back to a scan input, flops listed from that input on
    def chain(self, index):
        flops = []
        seen = set()
        net = self.output_gate(index)
        while True:
            net, inverted, cell = self.source(net)
            if inverted:
                raise ValueError(f"chain {index} inverts before {net}")
            if cell is None:
                if not net.startswith("scan_in["):
                    raise ValueError(f"chain {index} starts at {net or 'an open input'}")
                return flops[::-1], net
            master, pins, _ = self.cells[cell]
            if self.drivers[net][1] != "Q" or not ("SCD" in pins or "D" in pins):
                raise ValueError(f"chain {index} runs into {master} {cell}")
            if cell in seen:
                raise ValueError(f"chain {index} loops at {cell}")
            seen.add(cell)
            flops.append(cell)
            if "SCD" in pins:
                net = pins["SCD"]
            elif cell in self.muxes:
                net = self.scan_mux(index, cell, self.muxes[cell], seen)
            else:
                raise ValueError(f"chain {index} runs into {master} {cell}, a flop without a scan input "
                                 "that no log splices through a mux")

    # A scan output may be held low in functional mode by an AND with
    # test_mode after its chain's last flop.
    def output_gate(self, index):
        port = f"scan_out[{index}]"
        net, inverted, cell = self.source(port)
        if cell is None or not self.cells[cell][0].startswith("sg13g2_and2_"):
            return port
        master, pins, _ = self.cells[cell]
        if inverted:
            raise ValueError(f"chain {index} inverts between {cell} and scan_out[{index}]")
        sources = {pin: self.source(pins[pin]) for pin in ("A", "B")}
        held = [pin for pin, (root, flipped, driver) in sources.items()
                if driver is None and root == "test_mode" and not flipped]
        if len(held) != 1:
            others = ", ".join(f"{self.cells[driver][0] + ' ' + driver if driver else root}"
                               for root, _, driver in sources.values())
            raise ValueError(f"chain {index}: {master} {cell} before scan_out[{index}] ands {others}, "
                             "not the chain with test_mode")
        return pins["B" if held[0] == "A" else "A"]

    # a plain flop's D back to the logged mux, which must select A1 on scan_en
    def scan_mux(self, index, flop, logged, seen):
        net, inverted, mux = self.source(self.cells[flop][1]["D"])
        master, pins, _ = self.cells[mux] if mux else ("", {}, None)
        if mux is None or not master.startswith("sg13g2_mux2_") or self.drivers[net][1] != "X":
            raise ValueError(f"chain {index}: {flop} was spliced through {logged}, "
                             f"but its D comes from {master + ' ' + mux if mux else net or 'nothing'}")
        if mux != logged:
            raise ValueError(f"chain {index}: {flop} was spliced through {logged}, but its D comes from {mux}")
        if inverted:
            raise ValueError(f"chain {index} inverts between {mux} and {flop}")
        if mux in seen:
            raise ValueError(f"chain {index} passes {mux} twice")
        seen.add(mux)
        select, inverted, cell = self.source(pins.get("S", ""))
        if cell is not None or select != "scan_en" or inverted:
            driver = f"{self.cells[cell][0]} {cell}" if cell else select or "nothing"
            raise ValueError(f"chain {index}: {mux} before {flop} selects on {'inverted ' if inverted else ''}"
                             f"{driver}, not on scan_en")
        return pins.get("A1", "")


# Chains from the stitch log, and flops that a later change spliced in, each
# right before a flop already in the chain. A plain flop is spliced through
# a mux, which the log names.
def read_record(paths):
    record = {}
    splices = []
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"scan: chain (\d+) on (\w+), (\d+) flops", text):
            record[int(match[1])] = (match[2], int(match[3]))
        for match in re.finditer(r"scan: spliced (\S+) into chain (\d+) before (\S+)(?: through (\S+))?", text):
            flop, index, before, mux = (name.replace("\\", "") if name else None for name in match.groups())
            splices.append((flop, int(index), before, mux))
    return record, splices


def simulate(netlist_path, models, cycles, work):
    files = [str(netlist_path)] + models + [str(Path(__file__).with_name("scan_shift_tb.sv"))]
    command = (shlex.split(os.environ["SIM_RUN"]) + shlex.split(os.environ["SIM_TOP"]) + ["scan_shift_tb"]
               + files + shlex.split(os.environ["SIM_NETLIST"]) + [f"+cycles={cycles}"])
    log = work / "sim.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    measured = {int(m[1]): (int(m[2]), int(m[3]), int(m[4])) for m in re.finditer(
        r"^chain (\d+): length (-?\d+), (\d+) bits compared, (\d+) wrong", log.read_text(), re.M)}
    return result.returncode, measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--record", action="append", required=True,
                        help="stitch stage log, then the records of later splices")
    parser.add_argument("--model", action="append", default=[], help="memory and cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"SCAN SHIFT FAIL: could not run: {type(error).__name__}: {error}")
        return 1


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # chains from the netlist
    record, splices = read_record(args.record)
    netlist = Netlist(args.netlist, {flop: mux for flop, _, _, mux in splices if mux})
    if sorted(record) != list(range(CHAINS)):
        failures.append(f"stitch record {args.record[0]} lists chains {sorted(record)}")
    for flop, index, before, mux in splices:
        if index in record:
            clock, length = record[index]
            record[index] = (clock, length + 1)
        for name in (flop, before, mux):
            if name and name not in netlist.cells:
                failures.append(f"{name}, logged in the splice of {flop} into chain {index}, is not in the netlist")
        if mux and "SCD" in netlist.cells.get(flop, ("", {}))[1]:
            failures.append(f"{flop} has a scan input, but was logged as spliced through {mux}")
    chains = {}
    for index in range(CHAINS):
        try:
            chains[index], start = netlist.chain(index)
        except ValueError as error:
            failures.append(str(error))
            continue
        if start != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {start}, not scan_in[{index}]")

    # membership and clocks
    placed = {}
    for index, flops in chains.items():
        for flop in flops:
            if flop in placed:
                failures.append(f"{flop} on chains {placed[flop]} and {index}")
            placed[flop] = index
    for flop, index, before, _ in splices:
        members = chains.get(index, [])
        if flop not in members:
            failures.append(f"{flop} is not on chain {index}, where it was spliced")
        elif members[members.index(flop) + 1:members.index(flop) + 2] != [before]:
            failures.append(f"{flop} is not right before {before} on chain {index}")
    loose = [flop for flop in netlist.scan_flops() if flop not in placed]
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    for index, flops in chains.items():
        clocks = {}
        for flop in flops:
            clocks.setdefault(netlist.clock(flop), []).append(flop)
        print(f"chain {index}: {len(flops)} flops, "
              + ", ".join(f"{len(members)} on {clock}" for clock, members in sorted(clocks.items())))
        recorded_clock, recorded_length = record.get(index, ("no clock", None))
        for clock, members in clocks.items():
            if clock != recorded_clock:
                failures.append(f"chain {index} holds {len(members)} flops on {clock}, "
                                f"not {recorded_clock}, first {members[0]}")
        if len(flops) != recorded_length:
            failures.append(f"chain {index} has {len(flops)} flops, the stitch recorded {recorded_length}")

        # The last flop drives scan_out, which must not load a synchronizer's first stage.
        if flops:
            pins = netlist.cells[flops[-1]][1]
            for pin in ("D", "RESET_B"):
                if netlist.source(pins[pin])[0] in RESET_PORTS:
                    failures.append(f"chain {index} ends on synchronizer flop {flops[-1]}")

    # shift simulation
    # A broken chain has no length, so the run is long enough for the usual ones.
    cycles = max([len(flops) for flops in chains.values()] + [600]) + 32
    try:
        status, measured = simulate(args.netlist, args.model, cycles, work)
    except subprocess.TimeoutExpired:
        status, measured = None, {}
        failures.append(f"simulation ran over {TIME_LIMIT} s")
    for index in range(CHAINS):
        if index not in measured:
            failures.append(f"chain {index}: no simulation result, see {work / 'sim.log'}")
            continue
        length, compared, wrong = measured[index]
        print(f"chain {index}: shifted length {length}, {compared} bits compared, {wrong} wrong")
        traced = len(chains[index]) if index in chains else None
        if length < 0:
            failures.append(f"chain {index} never showed a known bit at scan_out[{index}]")
        elif length != traced or wrong:
            failures.append(f"chain {index} shifted the pattern through {length} flops with {wrong} "
                            f"wrong bits, the netlist has {traced}")
    if status not in (0, None):
        failures.append(f"simulation exited with {status}, see {work / 'sim.log'}")

    for failure in failures:
        print(f"fail: {failure}")
    lengths = " ".join(str(len(chains[index])) if index in chains else "?" for index in range(CHAINS))
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} faults, lengths {lengths}")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
