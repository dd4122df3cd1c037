import argparse
import re
from pathlib import Path

from scan_shift import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--splice", choices=("good", "select"),
                    help="splice a plain flop into chain 0 through a mux, its select on scan_en or on test_mode")
parser.add_argument("--gate", action="store_true",
                    help="and scan_out[0] with scan_en in place of test_mode")
args = parser.parse_args()
netlist = Netlist(args.source)
statements = netlist.statements
target = Path(args.target)
target.parent.mkdir(parents=True, exist_ok=True)


def pin_text(index, pin):
    return re.search(rf"\.{pin}\s*\(([^()]*)\)", statements[index])[1]


# Moves the test_mode input of chain 0's output gate to scan_en, which
# functional mode also holds low but shift mode does not. The gate is the
# AND that drives scan_out[0] through buffers, whatever its name.
if args.gate:
    _, _, gate = netlist.source("scan_out[0]")
    if gate is None or not netlist.cells[gate][0].startswith("sg13g2_and2_"):
        raise SystemExit(f"{args.source} has no AND gate before scan_out[0]")
    index = netlist.cells[gate][2]
    held = [pin for pin in ("A", "B") if netlist.source(pin_text(index, pin).strip())[0] == "test_mode"]
    if len(held) != 1:
        raise SystemExit(f"{gate} in {args.source} does not take test_mode on one input")
    statements[index] = re.sub(rf"\.{held[0]}\s*\([^()]*\)", f".{held[0]}(scan_en)", statements[index])
    with open(target, "w") as out:
        out.write(f"// made by checks/scan_shift_break.py from {args.source}, {gate} on scan_en\n")
        out.write(";".join(statements))
    print(f"moved {gate}'s {held[0]} from test_mode to scan_en")
    raise SystemExit(0)

# Swaps the scan inputs of the tenth reg_clk flop and the 300th flop of core
# chain 3, so that chains 0 and 3 cross over and chain 0 mixes clocks.
if not args.splice:
    first, second = netlist.chain(0)[0][9], netlist.chain(3)[0][299]
    first_index, second_index = netlist.cells[first][2], netlist.cells[second][2]
    scan_input = r"\.SCD\s*\([^()]*\)"
    first_pin = re.search(scan_input, statements[first_index])[0]
    second_pin = re.search(scan_input, statements[second_index])[0]
    statements[first_index] = statements[first_index].replace(first_pin, second_pin)
    statements[second_index] = statements[second_index].replace(second_pin, first_pin)
    with open(target, "w") as out:
        out.write(f"// made by checks/scan_shift_break.py from {args.source}, scan inputs of {first} and {second} swapped\n")
        out.write(";".join(statements))
    print(f"swapped the scan inputs of {first} and {second}")
    raise SystemExit(0)

# Splices spare_g00_flop0 through spare_g00_mux0 into chain 0 before its
# sixth flop, the way a metal-only change does. A netlist without spares
# gets the two cells added.
flop, mux = "spare_g00_flop0", "spare_g00_mux0"
before = netlist.chain(0)[0][5]
index = netlist.cells[before][2]
select = pin_text(index, "SCE") if args.splice == "good" else "test_mode"
cells = {
    flop: f"sg13g2_dfrbpq_1 {flop} (.D(scan_splice_d), .CLK({pin_text(index, 'CLK')}), "
          f".RESET_B({pin_text(index, 'RESET_B')}), .Q(scan_splice_q))",
    mux: f"sg13g2_mux2_1 {mux} (.A0(1'b0), .A1({pin_text(index, 'SCD')}), .S({select}), .X(scan_splice_d))",
}
statements[index] = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(scan_splice_q)", statements[index])
for name, text in cells.items():
    if name in netlist.cells:
        statements[netlist.cells[name][2]] = f"\n {text}"
    else:
        statements.insert(-1, f"\n {text}")
wires = next(number for number, statement in enumerate(statements) if statement.split()[:1] == ["wire"])
statements[wires:wires] = ["\n wire scan_splice_d", "\n wire scan_splice_q"]

with open(target, "w") as out:
    out.write(f"// made by checks/scan_shift_break.py from {args.source}, {flop} spliced before {before}\n")
    out.write(";".join(statements))
escaped = re.sub(r"([\[\]])", r"\\\1", before)
record = target.with_name("splice.txt")
record.write_text(f"scan: spliced {flop} into chain 0 before {escaped} through {mux}\n")
print(f"spliced {flop} through {mux} before {before}, select on {select}, logged in {record}")
