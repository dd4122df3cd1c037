import argparse
import re
import sys
from fnmatch import fnmatchcase


# the body of each group of a kind, by its braces
def groups(text, kind):
    for head in re.finditer(rf"\n\s*{kind}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{", text):
        depth = 1
        index = head.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield head.group(1), text[head.end():index]


# Liberty functions of the combinational outputs, and the names of the
# sequential cells, whose outputs are left unknown
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        for name, body in groups(open(path).read(), "cell"):
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if function and direction and direction.group(1) == "output":
                    pins[pin] = function.group(1)
            functions[name] = pins
    return functions, sequential


# three-valued logic, with None for unknown
def t_not(a):
    return None if a is None else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return None if a is None or b is None else 1


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return None if a is None or b is None else 0


def t_xor(a, b):
    return None if a is None or b is None else a ^ b


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|]|[01]", function)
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
            return t_not(primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {function}")
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = t_and(value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = t_xor(value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = t_or(value, xor_term())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in {function}")
    return result


NET = r"\\\S+\s(?:\s*\[\d+\])?|[\w$.\[\]]+|1'b[01]"


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise RuntimeError(f"{path} holds no module")
    text = body.group(1)
    inputs = set()
    for bus, names in re.findall(r"\binput\s+(\[\d+:\d+\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    aliases = [(left.strip(), right.strip()) for left, right in re.findall(rf"\bassign\s+({NET})\s*=\s*({NET})\s*;", text)]
    cells = []
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(rf"\.(\w+)\(\s*({NET})\s*\)", pins)}
        cells.append((master, name.strip().lstrip("\\"), connections))
    return inputs, aliases, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE of an input held during the reset")
    parser.add_argument("--stage", action="append", default=[], help="register whose output is VALUE during the reset, as NAME=VALUE")
    parser.add_argument("--port", action="append", default=[], help="output port and the value it must hold, as NAME=VALUE")
    parser.add_argument("--pins", action="append", default=[], help="cell pins and the value they must hold, as PATTERN/PIN=VALUE")
    args = parser.parse_args()
    try:
        functions, sequential = read_liberty(args.liberty)
        inputs, aliases, cells = read_netlist(args.netlist)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"RESET HOLD FAIL: could not read: {error}")
        return 1

    values = {"1'b0": 0, "1'b1": 1}
    for item in args.hold:
        name, value = item.split("=")
        if name not in inputs:
            print(f"RESET HOLD FAIL: no input {name}")
            return 1
        values[name] = int(value)
    stages = dict(item.split("=") for item in args.stage)
    found = set()
    drivers = {}
    for master, name, pins in cells:
        for stage, value in stages.items():
            if name.replace("\\", "").startswith(stage) and master in sequential:
                output = pins.get("Q")
                if output is None:
                    print(f"RESET HOLD FAIL: {name} has no Q")
                    return 1
                values[output] = int(value)
                found.add(stage)
        if master in functions:
            for pin, function in functions[master].items():
                if pin in pins:
                    drivers[pins[pin]] = (master, name, pin, function, pins)
    missing = set(stages) - found
    if missing:
        print(f"RESET HOLD FAIL: no register {' '.join(sorted(missing))}")
        return 1

    # every net by its driver, computed on demand; a net that no cell of
    # known function drives, or a loop, stays unknown
    busy = set()

    def value_of(net):
        if net in values:
            return values[net]
        for left, right in aliases:
            if left == net:
                values[net] = value_of(right)
                return values[net]
        if net not in drivers or net in busy:
            return None
        busy.add(net)
        master, name, pin, function, pins = drivers[net]
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if not names <= set(pins):
            busy.discard(net)
            raise RuntimeError(f"{name} ({master}) leaves {' '.join(sorted(names - set(pins)))} open")
        result = evaluate(function, {input_pin: value_of(pins[input_pin]) for input_pin in names})
        busy.discard(net)
        values[net] = result
        return result

    sys.setrecursionlimit(100000)
    failures = []
    checked = 0
    try:
        for item in args.port:
            name, value = item.split("=")
            if name not in drivers and not any(left == name for left, right in aliases):
                failures.append(f"no driver of port {name}")
                continue
            got = value_of(name)
            checked += 1
            if got != int(value):
                failures.append(f"port {name} is {'unknown' if got is None else got} during the reset, not {value}")
        for item in args.pins:
            target, value = item.split("=")
            pattern, pin = target.rsplit("/", 1)
            matched = [(name, pins[pin]) for master, name, pins in cells if fnmatchcase(name.replace("\\", ""), pattern) and pin in pins]
            if not matched:
                failures.append(f"no pin {target}")
                continue
            for name, net in matched:
                got = value_of(net)
                checked += 1
                if got != int(value):
                    failures.append(f"{name}/{pin} is {'unknown' if got is None else got} during the reset, not {value}")
    except (RuntimeError, ValueError, KeyError) as error:
        print(f"RESET HOLD FAIL: could not evaluate: {error}")
        return 1

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"RESET HOLD FAIL: {len(failures)} failed of {checked} nets")
        return 1
    print(f"RESET HOLD PASS: {checked} nets hold their values whatever the other registers and inputs do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
