import re
import sys

port, libraries = sys.argv[1], sys.argv[2:]


def pin_groups(text, name):
    start = text.index(f'pin("{name}")')
    end = re.compile(r"\n    (pin|bus)\(").search(text, start + 1)
    return text[start:end.start() if end else len(text)].split("timing()")[1:]


# The model keeps early times in the groups with an sdf_cond, so those are
# passed over.
def first_rise(groups, timing_type):
    for group in groups:
        if f"timing_type : {timing_type};" in group and "sdf_cond" not in group:
            return float(re.search(r'cell_rise\(\w+\) \{\s*values\("([-\d.eE+]+)', group).group(1))


# values at zero input slew and the smallest load
print(f"{'clock':<10} {'view':<22} {'insertion_min_ns':>16} {'insertion_max_ns':>16}")
clock_to_output = {}
for library in libraries:
    text = open(library).read()
    name = re.search(r"library \((\S+)\)", text).group(1)
    for clock in re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', text):
        groups = pin_groups(text, clock)
        low = first_rise(groups, "min_clock_tree_path")
        high = first_rise(groups, "max_clock_tree_path")
        print(f"{clock:<10} {name:<22} {low:>16.3f} {high:>16.3f}")
    clock_to_output[name] = first_rise(pin_groups(text, port), "rising_edge")

# views in order from slow to fast
print(f"{port} clock to output:", ", ".join(f"{view} {value:.3f} ns" for view, value in clock_to_output.items()))
slow, fast = list(clock_to_output.values())[0], list(clock_to_output.values())[-1]
if not slow > fast:
    sys.exit(f"{port}: clock to output is {slow:.3f} ns in the slow view and {fast:.3f} ns in the fast one")
