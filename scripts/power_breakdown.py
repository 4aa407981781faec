#!/usr/bin/env python3
# Power tables of one level from the sign-off command's power run.
# Usage: power_breakdown.py SIGNOFF_OUT NETLIST_TSV STDCELL_LIBERTY

import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict

# The instance table must add up to the sign-off's power_mw within this.
TOLERANCE_MW = 0.01

CLOCKS = ["core_clk", "link0_clk", "link1_clk", "link2_clk", "link3_clk"]

UNITS = [
    (r"u_elastic_buffer_(\d)\.", "elastic buffer {0}"),
    (r"u_link_input_\d\.", "link inputs"),
    (r"u_calibration_table_\d\.", "calibration tables"),
    (r"u_calibration_\d\.", "calibration stages"),
    (r"u_slice_control\.", "slice control"),
    (r"u_slice_port_\d\.u_bank_\d\.u_sram$", "slice memories"),
    (r"u_slice_port_\d\.", "slice ports"),
    (r"u_tower_summer_\d\.", "tower summers"),
    (r"u_zero_suppressor\.", "zero suppressor"),
    (r"u_frame_builder\.", "frame builder"),
    (r"u_config_decoder\.", "config decoder"),
    (r"u_(core_reset|link_reset_\d|link_core_reset_\d)\.", "reset synchronizers"),
    (r"spare_", "spares"),
]
UNIT_ORDER = ["elastic buffer 0", "elastic buffer 1", "elastic buffer 2", "elastic buffer 3", "link inputs",
              "calibration tables", "calibration stages", "slice control", "slice ports", "slice memories",
              "tower summers", "zero suppressor", "frame builder", "config decoder", "reset synchronizers",
              "clock tree", "spares", "fill and antenna", "unloaded logic"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def table(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print(" ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


# Liberty

def blocks(text, keyword):
    """Yield (argument, body) of every 'keyword (argument) { ... }' group at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces after {keyword} ({match.group(1)}) in the Liberty")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def product_terms(when, where):
    """A 'when' that is a product of literals, as (pin, polarity) pairs."""
    literals = []
    for literal in re.split(r"[*&]", when.replace("(", "").replace(")", "")):
        literal = literal.strip()
        negated = literal.startswith("!")
        name = literal.lstrip("!").strip()
        if not re.fullmatch(r"\w+", name):
            fail(f"{where}: when \"{when}\" is not a product of pins")
        literals.append((name, not negated))
    return literals


def internal_groups(cell_body, pin, where):
    """The internal_power groups of one input pin: (when literals or None, rise energy if scalar)."""
    groups = []
    for name, body in blocks(cell_body, "pin"):
        if name != pin:
            continue
        for _, group in blocks(body, "internal_power"):
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?\s*([-\d.eE+]+)", group)
            groups.append((product_terms(when.group(1), where) if when else None,
                           float(rise.group(1)) if rise else None))
    if not groups:
        fail(f"{where}: pin {pin} has no internal_power group")
    return groups


def table_energy(group, kind):
    """Energy of a rise_power or fall_power table near 0.1 ns input slew, in J."""
    found = re.search(rf"{kind}\s*\([^)]*\)\s*\{{(.*?)\}}", group, re.S)
    if not found:
        return None
    values = re.search(r"values\s*\((.*?)\)\s*;", found.group(1), re.S)
    numbers = [float(value) for value in re.findall(r"[-\d.]+(?:e[-+]?\d+)?", values.group(1))] if values else []
    if len(numbers) == 49:
        numbers = numbers[7:14]
    elif len(numbers) == 7:
        numbers = numbers[1:2]
    if not numbers:
        return None
    return sum(numbers) / len(numbers) * 1e-12


def unconditioned_energy(cell_body, pin, where):
    """Mean of rise and fall energy of the pin's internal_power group without a condition."""
    for name, body in blocks(cell_body, "pin"):
        if name != pin:
            continue
        for _, group in blocks(body, "internal_power"):
            if re.search(r"\bwhen\s*:", group):
                continue
            energies = [table_energy(group, kind) for kind in ("rise_power", "fall_power")]
            if None in energies:
                fail(f"{where}: pin {pin} has an unreadable internal_power table")
            return sum(energies) / 2
    fail(f"{where}: pin {pin} has no unconditioned internal_power group")


def read_liberty(path):
    text = read_text(path)
    cells = {}
    for name, body in blocks(text, "cell"):
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        if not area:
            fail(f"{path}: cell {name} has no area")
        cells[name] = {"area": float(area.group(1)), "body": body,
                       "sequential": re.search(r"\bff\s*\(", body) is not None,
                       "clock_gate": "clock_gating_integrated_cell" in body}
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# Sign-off outputs

def read_instances(path):
    needed = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open_table(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in needed if column not in header]
        if missing:
            fail(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in needed]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *values = [fields[position] for position in index]
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power that is not finite")
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total is not internal plus switching plus leakage")
            if name in rows:
                fail(f"{path}:{number}: {name} listed twice")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def open_table(path):
    try:
        return open(path)
    except OSError as error:
        fail(str(error))


def read_activity(path):
    """Toggle density (per second) and duty of every annotated pin and port."""
    activity = {}
    applied = False
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, start=1):
        match = setting.match(line)
        if match:
            if applied:
                fail(f"{path}:{number}: a setting after the lines that apply them")
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed values")
            continue
        if line.startswith("foreach {objects setter}"):
            rest = "\n".join(lines[number - 1:])
            if "sta::set_power_pin_activity" not in rest or "sta::set_power_input_port_activity" not in rest:
                fail(f"{path}:{number}: the closing block applies no pin or port activity")
            applied = True
            break
        if line.strip():
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not applied:
        fail(f"{path} never applies its settings")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_netlist(path):
    needed = ["kind", "name", "cell", "pin", "direction", "net"]
    instances, pins, ports = {}, defaultdict(dict), {}
    driver, loads = {}, defaultdict(list)
    with open_table(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != needed:
            fail(f"{path}: header {header}, expected {needed}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(needed):
                fail(f"{path}:{number}: {len(fields)} fields")
            kind, name, cell, pin, direction, net = fields
            if kind == "instance":
                instances[name] = cell
            elif kind == "pin":
                pins[name][pin] = net
                if direction == "OUTPUT":
                    driver[net] = (name, pin)
                elif direction == "INPUT":
                    loads[net].append((name, pin))
                else:
                    fail(f"{path}:{number}: pin direction {direction}")
            elif kind == "port":
                ports[name] = (direction, net)
                if direction == "INPUT":
                    driver[net] = (None, name)
                else:
                    loads[net].append((None, name))
            else:
                fail(f"{path}:{number}: unknown kind {kind}")
    if not instances or not pins:
        fail(f"{path} has no instance or no pin")
    return instances, pins, ports, driver, loads


# Checks and tables

if len(sys.argv) != 4:
    fail("usage: power_breakdown.py SIGNOFF_OUT NETLIST_TSV STDCELL_LIBERTY")
signoff, netlist_path, liberty_path = sys.argv[1:]

power = read_instances(f"{signoff}/power/instances.tsv")
activity = read_activity(f"{signoff}/activity/activity.tcl")
instances, pins, ports, driver, loads = read_netlist(netlist_path)
liberty = read_liberty(liberty_path)
macro_liberty = read_liberty(f"{signoff}/power/macro0.lib")
try:
    report = json.loads(read_text(f"{signoff}/report.json"))
    figures = report["figures"]
    power_mw = float(figures["power_mw"])
    workload_ns = float(figures["workload_ns"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{signoff}/report.json: no power figure ({error})")
run_command = read_text(f"{signoff}/activity/run.log.cmd")
run_log = read_text(f"{signoff}/activity/run.log")

# Run and window
test = re.search(r"\+test=(\S+)", run_command)
seed = re.search(r"\+verilator\+seed\+(\d+)", run_command)
if not test or not seed:
    fail("run.log.cmd names no test or seed")
window = "whole run"
for limit in ("so_from_ns", "so_to_ns"):
    found = re.search(rf"\+{limit}=(\S+)", run_command)
    if found:
        window = f"{limit} {found.group(1)}"
reset = re.search(r"SIGNOFF reset ([\d.]+) ([\d.]+)", run_log)
frames = re.search(r"(\d+) frames checked over (\d+) core cycles", run_log)
if not reset or not frames:
    fail("run.log lacks the reset or frame count line")

# Activity is transitions per second: a clock toggles twice per period.
for clock in CLOCKS:
    if clock not in activity:
        fail(f"no activity on the port {clock}")
    found = re.search(rf"SIGNOFF clock {clock} ([\d.]+)", run_log)
    if not found:
        fail(f"run.log gives no period for {clock}")
    period = float(found.group(1))
    if abs(activity[clock][0] * period * 1e-9 - 2) > 0.02:
        fail(f"{clock}: density {activity[clock][0]:.4g} per s does not match a {period} ns clock")

# Netlist against the power table
missing = [name for name in power if name not in instances]
extra = [name for name in instances if name not in power]
if missing or extra:
    fail(f"{len(missing)} instances of the power table are not in the database, "
         f"{len(extra)} of the database not in the table (e.g. {(missing + extra)[:3]})")
pin_count = sum(len(names) for names in pins.values())
unannotated = [f"{name}.{pin}" for name, names in pins.items() for pin in names if f"{name}.{pin}" not in activity]
ports_set = [name for name in ports if name in activity]
connected = {f"{name}.{pin}" for name, names in pins.items() for pin in names} | set(ports)
stray = Counter(re.sub(r"\d+", "N", key) for key in activity if key not in connected)

total = {key: sum(row[key] for row in power.values()) for key in ("internal", "switching", "leakage", "total")}
difference = total["total"] * 1e3 - power_mw

table("Run and activity", ["Item", "Value"], [
    ["Run", f"test={test.group(1)}, seed {seed.group(1)}, {frames.group(2)} core cycles, {frames.group(1)} frames"],
    ["Window", f"{window}, {workload_ns:.1f} ns"],
    ["Core reset low", f"{float(reset.group(2)) - float(reset.group(1)):.2f} ns at the start"],
    ["Pins with activity", f"{pin_count - len(unannotated)} of {pin_count}"],
    ["Ports with activity", f"{len(ports_set)} of {len(ports)}"],
    ["Pins without", ", ".join(unannotated[:5]) or "none"],
    ["Settings that match no connected pin", f"{sum(stray.values())} ("
     + ", ".join(f"{count} {name}" for name, count in stray.most_common(3)) + ")"],
    ["Instances", f"{len(power)} in the table and in the database"],
])

table("Total against the sign-off figure", ["Figure", "mW"], [
    ["internal", mw(total["internal"])],
    ["switching", mw(total["switching"])],
    ["leakage", mw(total["leakage"])],
    ["sum of instances.tsv", mw(total["total"])],
    ["power_mw of report.json", f"{power_mw:.3f}"],
    ["difference", f"{difference:+.6f} (at most {TOLERANCE_MW})"],
])
if abs(difference) > TOLERANCE_MW:
    fail(f"instances.tsv adds up to {total['total'] * 1e3:.4f} mW, the sign-off gives {power_mw:.4f} mW")
if unannotated:
    fail(f"{len(unannotated)} pins have no activity")

for name, row in power.items():
    if row["cell"] not in liberty and row["cell"] not in macro_liberty:
        fail(f"{name}: cell {row['cell']} is in neither Liberty")




def output_net(name):
    for pin, net in pins[name].items():
        if driver.get(net) == (name, pin):
            return net
    return None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


def duty(name, pin):
    return activity[f"{name}.{pin}"][1]


def density(name, pin):
    return activity[f"{name}.{pin}"][0]


def sums(names):
    result = {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for name in names:
        result["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            result[key] += power[name][key]
    return result


def power_row(label, names, *extra):
    value = sums(names)
    return [label, value["count"], *extra, mw(value["internal"]), mw(value["switching"]), mw(value["leakage"]),
            mw(value["total"]), share(value["total"], total["total"])]


# Clock trees: every buffer, inverter and gate reached from a clock port
tree = {}
sinks = {}
children = defaultdict(list)
for clock in CLOCKS:
    stack = [(ports[clock][1], 0, None, False)]
    while stack:
        net, level, parent, gated = stack.pop()
        for name, pin in loads[net]:
            if name is None:
                continue
            cell = instances[name]
            gate = liberty[cell]["clock_gate"] if cell in liberty else False
            if (is_buffer(cell) and pin == "A") or (gate and pin == "CLK"):
                if name in tree:
                    fail(f"{name} is reached twice from the clock ports")
                tree[name] = {"clock": clock, "level": level + 1, "parent": parent, "gate": gate, "gated": gated}
                children[parent].append(name)
                stack.append((output_net(name), level + 1, name, gated or gate))
            else:
                sinks[(name, pin)] = {"clock": clock, "level": level, "parent": parent, "gated": gated}
if not tree:
    fail("no clock tree cell found from the clock ports")
gates = [name for name in tree if tree[name]["gate"]]

flops = {name for name, cell in instances.items() if cell in liberty and liberty[cell]["sequential"]}
macros = {name for name, cell in instances.items() if cell in macro_liberty}
flop_clock = {name: sinks[(name, "CLK")] for name in flops if (name, "CLK") in sinks}
unclocked = [name for name in flops if name not in flop_clock and not name.startswith("spare_")]
if unclocked:
    fail(f"{len(unclocked)} flops are not on a clock tree, e.g. {unclocked[0]}")
leaf_sinks = defaultdict(list)
for (name, pin), info in sinks.items():
    leaf_sinks[info["parent"]].append(name)


# Units: by name first, then logic and repair buffers take the unit of the nearest
# named register, gate, macro or output port that they feed.
def name_unit(name):
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return None


unit = {}
frontier = {}
for name, cell in instances.items():
    label = name_unit(name)
    if name in tree:
        unit[name] = "clock tree"
    elif re.match(r"sg13g2_(fill|decap|antenna)", cell):
        unit[name] = "fill and antenna"
    elif label:
        unit[name] = label
    if label and label != "spares":
        frontier[name] = "slice ports" if label == "slice memories" else label
for port, (direction, net) in ports.items():
    source = driver.get(net)
    if direction == "OUTPUT" and source and source[0] is not None and source[0] not in unit:
        unit[source[0]] = "frame builder"
        frontier[source[0]] = "frame builder"
while frontier:
    votes = defaultdict(Counter)
    for name, label in frontier.items():
        for pin, net in pins[name].items():
            source = driver.get(net)
            if source and source[0] is not None and source[1] != pin and source[0] not in unit:
                votes[source[0]][label] += 1
    frontier = {}
    for name, counter in votes.items():
        unit[name] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
        frontier[name] = unit[name]
for name in instances:
    unit.setdefault(name, "unloaded logic")
functional = [name for name in flops if unit[name] != "spares"]


# Groups
def group_of(name):
    if name in macros:
        return "SRAM macros"
    if name in tree:
        return "clock tree"
    if unit[name] in ("spares", "fill and antenna") or instances[name].startswith("sg13g2_tie"):
        return "rest"
    if name in flops:
        return "sequential"
    return "combinational"


GROUPS = ["SRAM macros", "sequential", "clock tree", "combinational", "rest"]
by_group = defaultdict(list)
for name in instances:
    by_group[group_of(name)].append(name)
rows = [power_row(group, by_group[group]) for group in GROUPS]
rows.append(power_row("total", instances))
table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows)

# The sign-off's own groups: every register (spare flops too), every cell with a clock on its
# output, the macros, and the rest
own = {"clock": sums(tree)["total"], "sequential": sums(flops)["total"], "macro": sums(macros)["total"]}
own["combinational"] = total["total"] - sum(own.values())
table("The sign-off's groups, recomputed (mW)", ["Group", "Recomputed", "report.json"],
      [[key, mw(value), f"{float(figures[f'{key}_power_mw']):.3f}"] for key, value in own.items()])
for key, value in own.items():
    if abs(value * 1e3 - float(figures[f"{key}_power_mw"])) > TOLERANCE_MW:
        fail(f"the {key} group comes to {mw(value)} mW, the sign-off gives {figures[f'{key}_power_mw']}")

by_unit = defaultdict(list)
for name in instances:
    by_unit[unit[name]].append(name)
rows = []
for label in UNIT_ORDER + sorted(set(by_unit) - set(UNIT_ORDER)):
    if label in by_unit:
        registers = [name for name in by_unit[label] if name in flops]
        logic = [name for name in by_unit[label] if group_of(name) == "combinational"]
        rows.append(power_row(label, by_unit[label], len(registers), mw(sums(registers)["total"]),
                              mw(sums(logic)["total"])))
table("Power by unit (mW)", ["Unit", "Cells", "Flops", "Flops' power", "Logic power", "Internal", "Switching",
                             "Leakage", "Total", "Share"], rows)


# Flop clock pins. OpenSTA weighs each conditional internal_power group of the CLK pin by
# the duty of its condition and adds the unconditioned group at full weight on top.
def condition_duty(name, terms):
    result = 1.0
    for pin, high in terms:
        value = duty(name, pin)
        result *= value if high else 1 - value
    return result


clock_groups = {}
for cell in sorted({instances[name] for name in flops}):
    groups = internal_groups(liberty[cell]["body"], "CLK", cell)
    clock_groups[cell] = [terms for terms, _ in groups if terms]
    if sum(1 for terms, _ in groups if not terms) != 1:
        fail(f"{cell}: CLK has no single unconditioned internal_power group")
conditional = {name: sum(condition_duty(name, terms) for terms in clock_groups[instances[name]]) for name in flops}

# Energy per clock edge of one group, from flops whose D, Q and scan pins never move
still = defaultdict(list)
for name in flops:
    if density(name, "CLK") > 0 and all(density(name, pin) == 0 for pin in ("D", "Q", "SCD", "SCE")):
        still[instances[name]].append(power[name]["internal"] / (density(name, "CLK") * (1 + conditional[name])))
if not still:
    fail("no flop with a running clock and still data, so the clock-pin share can't be separated")
most = max(still, key=lambda cell: len(still[cell]))
energy = {}
rows = []
for cell in sorted({instances[name] for name in flops}):
    values = still.get(cell) or still[most]
    energy[cell] = sum(values) / len(values)
    rows.append([cell, sum(1 for name in flops if instances[name] == cell), len(still.get(cell, [])),
                 f"{energy[cell] * 1e15:.2f}" + ("" if cell in still else f" (of {most})"),
                 f"{min(values) * 1e15:.2f} to {max(values) * 1e15:.2f}", len(clock_groups[cell]),
                 f"{unconditioned_energy(liberty[cell]['body'], 'CLK', cell) * 1e15:.2f}"])
table("Clock-pin energy of one internal_power group, from flops with still data",
      ["Cell", "Flops", "Still", "fJ per edge", "Range", "Conditional groups", "Liberty at 0.1 ns (fJ)"], rows)

clock_pin = {}
clock_pin_default = {}
for name in flops:
    per_edge = energy[instances[name]] * density(name, "CLK")
    clock_pin[name] = per_edge * (1 + conditional[name])
    # The Liberty's unconditioned group read as the default for states that no condition covers
    clock_pin_default[name] = per_edge * max(conditional[name], 1.0)
below = [name for name in flops if power[name]["internal"] - clock_pin[name] < -0.05 * clock_pin[name]]
if below:
    fail(f"{len(below)} flops draw less internal power than their clock pins alone, e.g. {below[0]}")
sequential_total = sums(functional)["total"]
clock_pin_total = sum(clock_pin[name] for name in functional)
default_total = sum(clock_pin_default[name] for name in functional)
table("Flop clock pins (mW)", ["Item", "Value"], [
    ["Functional flops", len(functional)],
    ["Their power", mw(sequential_total)],
    ["Clock pins, as the tool counts them", f"{mw(clock_pin_total)} ({share(clock_pin_total, sequential_total)})"],
    ["Clock pins, unconditioned group as default", mw(default_total)],
    ["Counted twice by the tool", mw(clock_pin_total - default_total)],
])


# Clock tree by level, by cell and by clock
def behind_gate(name):
    return tree[name]["gated"]


reach = {}


def reached(name):
    if name not in reach:
        found = Counter(leaf_sinks[name])
        for child in children[name]:
            found.update(reached(child))
        reach[name] = found
    return reach[name]


for root in children[None]:
    reached(root)

levels = defaultdict(lambda: defaultdict(list))
for name, info in tree.items():
    levels[info["level"]]["core" if info["clock"] == "core_clk" else "link"].append(name)
rows = []
for level in sorted(levels):
    core, link = levels[level]["core"], levels[level]["link"]
    driven = sum(1 for name in core + link for sink in leaf_sinks[name] if sink in flops or sink in macros)
    rows.append([level, len(core), sum(1 for name in core if tree[name]["gate"]), mw(sums(core)["total"]),
                 len(link), mw(sums(link)["total"]), driven])
rows.append(["all", sum(1 for name in tree if tree[name]["clock"] == "core_clk"), len(gates),
             mw(sums(name for name in tree if tree[name]["clock"] == "core_clk")["total"]),
             sum(1 for name in tree if tree[name]["clock"] != "core_clk"),
             mw(sums(name for name in tree if tree[name]["clock"] != "core_clk")["total"]),
             sum(1 for (name, pin) in sinks if name in flops or name in macros)])
table("Clock tree by level, counted in cells from the clock port (mW)",
      ["Level", "core_clk cells", "Gates", "core_clk", "Link cells", "Link clocks", "Clock pins driven"], rows)

rows = []
for cell in sorted({instances[name] for name in tree}):
    names = [name for name in tree if instances[name] == cell]
    free = [name for name in names if not behind_gate(name)]
    value = sums(names)
    pin = "CLK" if liberty[cell]["clock_gate"] else "A"
    edges = sum(density(name, pin) for name in names)
    rows.append([cell, len(names), len(free), mw(value["internal"]), mw(value["switching"]), mw(value["total"]),
                 f"{value['internal'] / edges * 1e15:.1f}" if edges else "n/a"])
table("Clock tree by cell (mW)", ["Cell", "Cells", "Free-running", "Internal", "Switching", "Total",
                                  "Internal fJ per input edge"], rows)

rows = []
for clock in CLOCKS:
    cells = [name for name in tree if tree[name]["clock"] == clock]
    free = [name for name in cells if not behind_gate(name) and not tree[name]["gate"]]
    gate_cells = [name for name in cells if tree[name]["gate"]]
    after = [name for name in cells if behind_gate(name)]
    registers = [name for name in functional if flop_clock[name]["clock"] == clock]
    pins_power = sum(clock_pin[name] for name in registers)
    rows.append([clock, len(cells), mw(sums(free)["total"]), mw(sums(gate_cells)["total"]), mw(sums(after)["total"]),
                 len(registers), mw(pins_power), mw(sums(cells)["total"] + pins_power)])
clock_total = sums(tree)["total"] + clock_pin_total
free_running = [name for name in tree if not behind_gate(name) and not tree[name]["gate"]]
rows.append(["all", len(tree), mw(sums(free_running)["total"]),
             mw(sums(gates)["total"]), mw(sums(name for name in tree if behind_gate(name))["total"]),
             len(functional), mw(clock_pin_total), mw(clock_total)])
table("Clock power by clock: tree cells before, at and behind the gates, and the flops' clock pins (mW)",
      ["Clock", "Tree cells", "Free-running", "Gates", "Behind gates", "Flops", "Clock pins", "Tree and pins"], rows)
macro_clock = sum(power[name]["internal"] for name in macros)
print(f"\nThe eight SRAM macros on core_clk draw {mw(macro_clock)} mW of internal power, their accesses, "
      "which we keep apart from the clock.")


def tree_share(selected):
    """Power of every tree cell shared out over the registers below it."""
    result = 0.0
    for name in tree:
        below = reach[name]
        count = sum(below.values())
        if count:
            result += power[name]["total"] * sum(below[sink] for sink in below if sink in selected) / count
    return result


def leaf_share(selected):
    """Power of the tree cells that drive clock pins, shared out over those pins."""
    result = 0.0
    for name in tree:
        below = leaf_sinks[name]
        if below:
            result += power[name]["total"] * sum(1 for sink in below if sink in selected) / len(below)
    return result


# Registers that hold their value on clock edges: their own Q comes back to D through a gate
def source(net):
    while net in driver and driver[net][0] is not None and instances[driver[net][0]].startswith("sg13g2_buf"):
        net = pins[driver[net][0]]["A"]
    return net


def net_activity(net):
    net = source(net)
    name, pin = driver.get(net, (None, None))
    key = f"{name}.{pin}" if name is not None else pin
    return activity.get(key)


# Pins of a gate that pass Q on to its output, with the level of each other input that lets it pass
PASS = {
    "nand2": {"A": [("B", 1)], "B": [("A", 1)]},
    "and2": {"A": [("B", 1)], "B": [("A", 1)]},
    "nor2": {"A": [("B", 0)], "B": [("A", 0)]},
    "or2": {"A": [("B", 0)], "B": [("A", 0)]},
    "nand2b": {"B": [("A_N", 0)], "A_N": [("B", 1)]},
    "nor2b": {"A": [("B_N", 1)], "B_N": [("A", 0)]},
    "mux2": {"A0": [("S", 0)], "A1": [("S", 1)]},
    "a21oi": {"A1": [("A2", 1), ("B1", 0)], "A2": [("A1", 1), ("B1", 0)]},
}


def q_nets(name):
    q = pins[name].get("Q")
    found = {q}
    for load, pin in loads.get(q, []):
        if load is not None and re.match(r"sg13g2_(inv|buf)_\d", instances[load]):
            found.add(output_net(load))
    return found


def hold_gate(name):
    """The gate within three levels in front of D that takes Q or its inverse."""
    wanted = q_nets(name)
    wanted |= {source(net) for net in wanted}
    frontier = [pins[name].get("D")]
    seen = set()
    for _ in range(3):
        following = []
        for net in frontier:
            gate = driver.get(source(net))
            if not gate or gate[0] is None or gate[0] in seen or gate[0] in flops or gate[0] in macros:
                continue
            seen.add(gate[0])
            for pin, input_net in pins[gate[0]].items():
                if pin == gate[1]:
                    continue
                if input_net in wanted or source(input_net) in wanted:
                    return gate[0], pin
                following.append(input_net)
        frontier = following
    return None, None


hold = {}
for name in functional:
    gate, pin = hold_gate(name)
    if gate is None:
        continue
    kind = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", instances[gate]).group(1)
    if kind in ("xor2", "xnor2"):
        continue
    passing, enable = None, ()
    if pin in PASS.get(kind, {}):
        passing = 1.0
        enable = []
        for other, level in PASS[kind][pin]:
            found = net_activity(pins[gate][other])
            if found is None:
                passing = None
                break
            passing *= found[1] if level else 1 - found[1]
            enable.append(source(pins[gate][other]))
        enable = tuple(enable)
    cycles = density(name, "CLK") / 2
    hold[name] = {"gate": gate, "hold": passing, "enable": enable, "changes": density(name, "Q") / 2 / cycles}

ungated_hold = [name for name in hold if not flop_clock[name]["gated"]]
named_enable = [name for name in functional if "$_DFFE_" in name]
no_structure = [name for name in named_enable if name not in hold]
rows = []
for label in UNIT_ORDER:
    selected = {name for name in ungated_hold if unit[name] == label}
    if not selected:
        continue
    known = [hold[name]["hold"] for name in selected if hold[name]["hold"] is not None]
    rows.append([label, len(selected), sum(1 for name in functional if unit[name] == label),
                 f"{sum(known) / len(known):.3f}" if known else "n/a",
                 f"{sum(hold[name]['changes'] for name in selected) / len(selected):.3f}",
                 mw(sums(selected)["total"]), mw(sum(clock_pin[name] for name in selected)), mw(leaf_share(selected))])
selected = set(ungated_hold)
rows.append(["all", len(selected), len(functional), "", "", mw(sums(selected)["total"]),
             mw(sum(clock_pin[name] for name in selected)), mw(leaf_share(selected))])
table("Registers on a free-running clock whose Q comes back to D through a gate (mW)",
      ["Unit", "Holding", "Flops", "Hold duty", "Q changes per edge", "Their power", "Clock pins", "Leaf buffers"],
      rows)
held_power = sums(selected)["total"]
held_clock = sum(clock_pin[name] for name in selected) + tree_share(selected)
print(f"\nThey draw {share(held_power, sequential_total)} of the functional flops' power. Their clock pins and "
      f"their share of the whole tree come to {mw(held_clock)} mW, {share(held_clock, clock_total)} of the "
      f"clock power ({mw(clock_total)} mW, tree and clock pins).")
print(f"Synthesis named {len(named_enable)} flops as enable flops, and {len(no_structure)} of them show no gate "
      f"in front of D that takes Q. {sum(1 for name in functional if flop_clock[name]['gated'])} flops sit behind "
      "a clock gate.")


# SRAM macros against their accesses. The tool weighs the clock pin's states as if
# A_MEN, A_WEN and A_REN were independent, but the RTL never asserts A_WEN and A_REN together.
def state_energy(states, *wanted):
    return states[tuple(sorted(wanted))]


rows = []
macro_sums = Counter()
for name in sorted(macros):
    cell = instances[name]
    states = {tuple(sorted(terms)): rise for terms, rise in internal_groups(macro_liberty[cell]["body"], "A_CLK", cell)
              if terms is not None}
    enable, write, read = (duty(name, pin) for pin in ("A_MEN", "A_WEN", "A_REN"))
    cycles = density(name, "A_CLK") / 2
    weighed = sum(rise * condition_duty(name, terms) for terms, rise in states.items()) * 1e-12 * cycles
    exclusive = (state_energy(states, ("A_MEN", True), ("A_WEN", True), ("A_REN", False)) * write
                 + state_energy(states, ("A_MEN", True), ("A_WEN", False), ("A_REN", True)) * read) * 1e-12 * cycles
    din = sum(density(name, f"A_DIN[{bit}]") for bit in range(64)) / 2 / cycles
    macro_sums.update({"internal": power[name]["internal"], "total": power[name]["total"], "weighed": weighed,
                       "exclusive": exclusive})
    rows.append([name.replace(".u_sram", "").replace("u_slice_port_", "lane "), f"{enable:.3f}", f"{write:.3f}",
                 f"{read:.3f}", f"{write + read:.3f}", f"{din:.1f}", mw(power[name]["total"]),
                 f"{power[name]['total'] / cycles * 1e12:.1f}", mw(weighed), mw(exclusive)])
rows.append(["all", "", "", "", "", "", mw(macro_sums["total"]), "", mw(macro_sums["weighed"]),
             mw(macro_sums["exclusive"])])
table("SRAM macros: pin duties, accesses and DIN toggles per cycle, power (mW)",
      ["Macro", "A_MEN", "A_WEN", "A_REN", "Accesses", "DIN toggles", "Total", "pJ per cycle",
       "A_CLK, states independent", "A_CLK, states exclusive"], rows)
overlap = [name for name in macros if duty(name, "A_WEN") + duty(name, "A_REN") > duty(name, "A_MEN") + 0.001]
if overlap:
    fail(f"{overlap[0]}: A_WEN and A_REN are high for longer than A_MEN, so they can't be exclusive")


# Candidates
def area(names):
    return sum(liberty[instances[name]]["area"] for name in names)


gate_area = liberty["sg13g2_slgcp_1"]["area"]
closed = [name for name in gates if duty(name, "GATE") < 0.01]
opened = [name for name in gates if duty(name, "GATE") >= 0.05]
if not closed or not opened:
    fail("no clock gate that stays closed or that opens, so a new gate's cost can't be estimated")
gate_closed = sums(closed)["total"] / len(closed)
gate_slope = sum((power[name]["total"] - gate_closed) / duty(name, "GATE") for name in opened) / len(opened)


def gate_cost(enable_duty):
    return gate_closed + gate_slope * enable_duty


print(f"\nA clock gate on a free-running clock draws {mw(gate_closed)} mW while closed (mean of {len(closed)}) "
      f"and {mw(gate_slope)} mW more per unit of enable duty (from {len(opened)} gates that open), "
      f"and takes {gate_area} um2.")


def hold_logic(name):
    """Gates in front of D, up to two levels, that feed nothing but this flop's D cone."""
    found = []
    frontier = [pins[name].get("D")]
    for _ in range(2):
        following = []
        for net in frontier:
            gate = driver.get(net)
            if not gate or gate[0] is None or gate[0] in flops or gate[0] in tree or gate[0] in macros:
                continue
            if len(loads[net]) != 1:
                continue
            found.append(gate[0])
            following.extend(input_net for pin, input_net in pins[gate[0]].items() if pin != gate[1])
        frontier = following
    return found


flop_cell = next(iter(clock_groups))
data_pin_energy = unconditioned_energy(liberty[flop_cell]["body"], "D", flop_cell)
data_groups = [terms for terms, _ in internal_groups(liberty[flop_cell]["body"], "D", flop_cell) if terms]


def gated_group(names, enable_duty):
    """Saving of one clock gate ahead of a register group, and its area."""
    held = 1 - enable_duty
    logic = [gate for name in names for gate in hold_logic(name)]
    logic_outputs = {output_net(gate) for gate in logic}
    extra_data = 0.0
    for name in names:
        # D follows the data net on every edge once the hold gate is gone
        inputs = [net for gate in hold_logic(name) for pin, net in pins[gate].items()
                  if net not in logic_outputs and net != output_net(gate)
                  and source(net) not in q_nets(name) | set(hold[name]["enable"])]
        data = max((net_activity(net)[0] for net in inputs if net_activity(net)), default=density(name, "D"))
        factor = 1 + sum(condition_duty(name, terms) for terms in data_groups)
        extra_data += max(data - density(name, "D"), 0.0) * data_pin_energy * factor
    parts = {"pins": sum(clock_pin[name] for name in names) * held, "leaf": leaf_share(set(names)) * held,
             "logic": sums(logic)["total"], "data": -extra_data, "gate": -gate_cost(enable_duty)}
    saving = sum(parts.values())
    saving_default = saving - parts["pins"] + sum(clock_pin_default[name] for name in names) * held
    return saving, saving_default, gate_area - area(logic), parts


# An elastic buffer row is 74 bits of the entry array, loaded together. Other registers
# are grouped by name and by the nets that enable them.
register_groups = defaultdict(list)
for name in ungated_hold:
    stem = re.sub(r"\[\d+\]", "", name.split("$")[0])
    entry = re.match(r"u_elastic_buffer_\d\.entries\[(\d+)\]", name)
    key = int(entry.group(1)) // 74 if entry else hold[name]["enable"]
    register_groups[(unit[name], stem, key)].append(name)
candidates = []
for (label, stem, key), names in register_groups.items():
    known = [hold[name]["hold"] for name in names if hold[name]["hold"] is not None]
    if not known:
        continue
    enable_duty = 1 - sum(known) / len(known)
    saving, saving_default, area_change, parts = gated_group(names, enable_duty)
    candidates.append({"unit": label, "stem": stem, "flops": len(names), "enable": enable_duty, "saving": saving,
                       "default": saving_default, "area": area_change, "parts": parts})
worth = sorted((entry for entry in candidates if entry["saving"] > 0), key=lambda entry: -entry["saving"])
rows = []
for label in UNIT_ORDER:
    chosen = [entry for entry in worth if entry["unit"] == label]
    if chosen:
        rows.append([label, len(chosen), sum(entry["flops"] for entry in chosen),
                     mw(max(0.0, -sum(entry["parts"]["data"] for entry in chosen))),
                     mw(sum(entry["saving"] for entry in chosen)),
                     f"{sum(entry['area'] for entry in chosen):+.0f}"])
rows.append(["all", len(worth), sum(entry["flops"] for entry in worth),
             mw(-sum(entry["parts"]["data"] for entry in worth)),
             mw(sum(entry["saving"] for entry in worth)), f"{sum(entry['area'] for entry in worth):+.0f}"])
table("Estimate: a clock gate for each register group with its own enable, where it saves more than it costs (mW)",
      ["Unit", "Gates", "Flops", "D pins' added power", "Saving", "Area (um2)"], rows)
table("Estimate: the largest of those register groups besides the entry rows (mW)",
      ["Unit", "Register", "Flops", "Enable duty", "Saving"],
      [[entry["unit"], entry["stem"], entry["flops"], f"{entry['enable']:.3f}", mw(entry["saving"])]
       for entry in worth if not entry["stem"].endswith(".entries")][:10])


# Gates moved up the tree: one gate per table and kind ahead of the row gates
def direct_share(selected):
    """Power of the free-running cells that drive the selected gates, by their share of each cell's loads."""
    result = 0.0
    for name in tree:
        if tree[name]["gate"] or behind_gate(name):
            continue
        loads_here = len(children[name]) + len(leaf_sinks[name])
        if loads_here:
            result += power[name]["total"] * sum(1 for child in children[name] if child in selected) / loads_here
    return result


row_gates = defaultdict(list)
for name in gates:
    found = re.match(r"(u_calibration_table_\d\.(pedestal|threshold))\[", name)
    if found:
        row_gates[found.group(1)].append(name)
moved = {"saving": 0.0, "gates": 0, "area": 0.0}
rows = []
for stem, names in sorted(row_gates.items()):
    writes = sum(duty(name, "GATE") for name in names)
    saving = (sums(names)["total"] + direct_share(set(names))) * (1 - writes) - gate_cost(writes)
    moved["saving"] += saving
    moved["gates"] += 1
    moved["area"] += gate_area
    rows.append([stem, len(names), f"{writes:.4f}", mw(sums(names)["total"]), mw(direct_share(set(names))),
                 mw(saving)])
table("Estimate: one gate per table and kind ahead of the row gates (mW)",
      ["Rows of", "Row gates", "Write duty", "Row gates' power", "Share of their drivers", "Saving"], rows)

# Operand isolation at the SRAM data pins: both banks of a lane take the write register's word
din_held = 0.0
din_toggles = 0.0
for name in macros:
    cell = instances[name]
    groups = [group for _, group in blocks(next(body for pin, body in blocks(macro_liberty[cell]["body"], "pin")
                                                 if pin == "A_DIN[63:0]"), "internal_power")]
    enabled = [group for group in groups if re.search(r'when\s*:\s*"A_MEN"', group)]
    if not enabled:
        fail(f"{cell}: A_DIN has no internal_power group for A_MEN")
    each = (table_energy(enabled[0], "rise_power") + table_energy(enabled[0], "fall_power")) / 2
    toggles = sum(density(name, f"A_DIN[{bit}]") for bit in range(64))
    din_toggles += toggles
    din_held += each * toggles * (1 - duty(name, "A_WEN"))
and_cells = [name for name in instances if instances[name] == "sg13g2_and2_1" and name in power]
and_edges = sum(density(name, "X") for name in and_cells)
and_energy = sums(and_cells)["internal"] / and_edges
write_duty = sum(duty(name, "A_WEN") for name in macros) / len(macros)
isolation_cost = and_energy * din_toggles * write_duty
isolation = {"saving": din_held - isolation_cost, "area": 64 * len(macros) * liberty["sg13g2_and2_1"]["area"]}
print(f"\nEstimate, SRAM data pins: {mw(din_held)} mW goes into DIN toggles while the bank does not write. "
      f"An AND gate per pin, opened by the bank's write, costs about {mw(isolation_cost)} mW "
      f"({and_energy * 1e15:.1f} fJ per output edge, the mean of {len(and_cells)} sg13g2_and2_1).")

# Tree cells: sg13g2_buf_16 on the free-running tree, below the root, as sg13g2_buf_8
strong = [name for name in tree if instances[name] == "sg13g2_buf_16" and not behind_gate(name)
          and tree[name]["level"] > 1]
volts = 1.2
energies = {cell: unconditioned_energy(liberty[cell]["body"], "X", cell) for cell in ("sg13g2_buf_16", "sg13g2_buf_8")}
input_cap = {}
for cell in energies:
    found = re.search(r"pin\s*\(\s*A\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)", liberty[cell]["body"], re.S)
    if not found:
        fail(f"{cell}: no input capacitance")
    input_cap[cell] = float(found.group(1)) * 1e-12
per_edge_saving = energies["sg13g2_buf_16"] - energies["sg13g2_buf_8"] \
    + 0.5 * volts * volts * (input_cap["sg13g2_buf_16"] - input_cap["sg13g2_buf_8"])
downsizing = {"saving": sum(density(name, "A") for name in strong) * per_edge_saving,
              "area": len(strong) * (liberty["sg13g2_buf_8"]["area"] - liberty["sg13g2_buf_16"]["area"]),
              "cells": len(strong)}
loads_c = sorted(2 * power[name]["switching"] / (volts * volts * density(name, "A")) for name in strong)
print(f"\nEstimate, tree buffers: {len(strong)} sg13g2_buf_16 below the root on the free-running tree, internal "
      f"{energies['sg13g2_buf_16'] * 1e15:.1f} fJ per edge in the Liberty against "
      f"{energies['sg13g2_buf_8'] * 1e15:.1f} fJ for sg13g2_buf_8, input "
      f"{input_cap['sg13g2_buf_16'] * 1e15:.1f} against {input_cap['sg13g2_buf_8'] * 1e15:.1f} fF. "
      f"Their loads are {loads_c[0] * 1e15:.0f} to {loads_c[-1] * 1e15:.0f} fF, median "
      f"{loads_c[len(loads_c) // 2] * 1e15:.0f} fF.")

# Ranking
entries = [entry for entry in worth if entry["stem"].endswith(".entries")]
towers = [entry for entry in worth if entry["unit"] == "tower summers"]
others = [entry for entry in worth if entry not in entries and entry not in towers]


def gated_row(label, chosen):
    return [label, mw(sum(entry["saving"] for entry in chosen)), mw(sum(entry["default"] for entry in chosen)),
            f"{len(chosen)} gates", f"{sum(entry['area'] for entry in chosen):+.0f}"]


ranking = [
    gated_row("clock gate per elastic buffer entry row", entries),
    gated_row("clock gates on the tower summers' registers", towers),
    gated_row("clock gates on the other register groups", others),
    ["table gates ahead of the calibration row gates", mw(moved["saving"]), mw(moved["saving"]),
     f"{moved['gates']} gates", f"{moved['area']:+.0f}"],
    ["AND gates at the SRAM data pins", mw(isolation["saving"]), mw(isolation["saving"]),
     f"{64 * len(macros)} gates", f"{isolation['area']:+.0f}"],
    ["sg13g2_buf_8 for the tree's sg13g2_buf_16 below the root", mw(downsizing["saving"]),
     mw(downsizing["saving"]), f"{downsizing['cells']} cells", f"{downsizing['area']:+.0f}"],
]
table("Estimate: parts of the clock-gate savings (mW)",
      ["Gates on", "Clock pins", "Leaf buffers", "Hold gates gone", "D pins", "New gates", "Saving"],
      [[label, *(mw(sum(entry["parts"][part] for entry in chosen))
                 for part in ("pins", "leaf", "logic", "data", "gate")),
        mw(sum(entry["saving"] for entry in chosen))]
       for label, chosen in (("entry rows", entries), ("tower registers", towers), ("other registers", others))])
ranking.sort(key=lambda row: -float(row[1]))
table("Estimate: candidate changes, largest saving first (mW)",
      ["Rank", "Change", "Saving", "Clock pins at the Liberty default", "Cells", "Area (um2)"],
      [[rank + 1, *row] for rank, row in enumerate(ranking)])

print("\nall tables printed")
