import re
import sys
from pathlib import Path

from scan_shift import Netlist

# Swaps the scan inputs of the tenth reg_clk flop and the 300th flop of core
# chain 3, so that chains 0 and 3 cross over and chain 0 mixes clocks.
source, target = sys.argv[1], Path(sys.argv[2])
netlist = Netlist(source)
first, second = netlist.chain(0)[0][9], netlist.chain(3)[0][299]
statements = netlist.statements
first_index, second_index = netlist.cells[first][2], netlist.cells[second][2]
scan_input = r"\.SCD\s*\([^()]*\)"
first_pin = re.search(scan_input, statements[first_index])[0]
second_pin = re.search(scan_input, statements[second_index])[0]
statements[first_index] = statements[first_index].replace(first_pin, second_pin)
statements[second_index] = statements[second_index].replace(second_pin, first_pin)

target.parent.mkdir(parents=True, exist_ok=True)
with open(target, "w") as out:
    out.write(f"// made by checks/scan_shift_break.py from {source}, scan inputs of {first} and {second} swapped\n")
    out.write(";".join(statements))
print(f"swapped the scan inputs of {first} and {second}")
