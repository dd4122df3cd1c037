import argparse
import re
import sys

GROUPS = ("s_chan_", "m_pix_", "s_axil_", "scan_")
CLOCKS = ("core_clk", "reg_clk")

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--old", nargs="+", required=True)
parser.add_argument("--new", nargs="+", required=True)
options = parser.parse_args()


def fail(message):
    sys.exit(f"VIEWS COMPARE FAIL: {message}")


# the larger of the group's tables at zero input slew and the smallest load
def first_value(group, tables, where):
    values = [float(value) for value in re.findall(rf'(?:{tables})\(\w+\)\s*\{{\s*values\("([-\d.eE+]+)', group)]
    if not values:
        fail(f"{where}: timing group without a table")
    return max(values)


# The model keeps early times in the groups with an sdf_cond, so those are
# passed over.
def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    name = re.search(r"^library \((\S+)\)", text, re.M)
    if not name:
        fail(f"{path}: no library group")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    if not starts:
        fail(f"{path}: no pins")
    figures = {}
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        for group in block.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind:
                fail(f"{path}: {pin}: timing group without a type")
            kind = kind.group(1)
            if "sdf_cond" in group:
                continue
            if pin in CLOCKS and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[(pin, kind)] = (first_value(group, "cell_rise", f"{path}: {pin}"), pin)
            elif kind in ("setup_rising", "hold_rising", "rising_edge") and pin.startswith(GROUPS):
                prefix = next(group_name for group_name in GROUPS if pin.startswith(group_name))
                value = first_value(group, "cell_rise|cell_fall|rise_constraint|fall_constraint", f"{path}: {pin}")
                if (prefix, kind) not in figures or value > figures[(prefix, kind)][0]:
                    figures[(prefix, kind)] = (value, pin)
    return name.group(1), figures


def read_views(paths):
    views = dict(read_view(path) for path in paths)
    if len(views) != len(paths):
        fail(f"{options.label}: two files hold the same library")
    return views


old_views, new_views = read_views(options.old), read_views(options.new)
if old_views.keys() != new_views.keys():
    fail(f"{options.label}: old views {sorted(old_views)} against new views {sorted(new_views)}")

# rows in order, each a figure that every view must give
rows = [((clock, kind), f"{clock} insertion {kind[:3]}") for clock in CLOCKS for kind in ("min_clock_tree_path", "max_clock_tree_path")]
names = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}
for prefix in GROUPS:
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if any((prefix, kind) in figures for figures in new_views.values()):
            rows.append(((prefix, kind), f"{prefix}* {names[kind]}"))

print(f"{'revision':<9} {'view':<22} {'figure':<28} {'worst port':<40} {'old_ns':>8} {'new_ns':>8} {'change_ns':>9}")
for view in old_views:
    for key, title in rows:
        if key not in old_views[view] or key not in new_views[view]:
            fail(f"{options.label}: {view}: no {title}")
        old_value, old_port = old_views[view][key]
        new_value, new_port = new_views[view][key]
        port = new_port if new_port == old_port else f"{new_port} (was {old_port})"
        change = round(round(new_value, 3) - round(old_value, 3), 3) or 0.0
        print(f"{options.label:<9} {view:<22} {title:<28} {port:<40} {old_value:>8.3f} {new_value:>8.3f} {change:>+9.3f}")
