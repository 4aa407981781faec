#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the resynthesized netlist.

Writes a Tcl file that the patch stage sources. Each cone runs back from a
register's D pin to register outputs, which the database already holds by
name, so only the combinational cells between are copied. Synthesis buffers
are taken as wires, since the repair rounds buffer the new nets as they need.

Where a net of the cone computes the same function as a net that the
database already has, the cone takes that net and stops there. Functions are
compared by simulating both netlists on the same random register and port
values (a signature of 2,048 patterns), and a match stands only where the
two cones agree on every assignment of their sources. Equivalence of the
final netlist with the new one proves the whole patch afterwards.
"""

import json
import random
import re
import sys

TIE_MASTERS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def flop(module_type):
    return re.match(r"^sg13g2_s?df", module_type) is not None


def register_name(cell_name):
    return cell_name.split("$")[0]


PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output pin function of every combinational cell, as a Python expression."""
    functions = {}
    cell = None
    pin = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                text = match.group(1)
                if re.search(r"\bIQN?\b", text):
                    continue
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                if text == "0":
                    expression = "0"
                elif text == "1":
                    expression = "-1"
                functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulator:
    """Bit-parallel values of a flat netlist's nets from named sources."""

    def __init__(self, design, functions, sources, width=PATTERNS):
        self.modules = design["modules"]
        self.top = self.modules["tpg_top"]
        self.functions = functions
        self.sources = sources
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        for name, cell in self.top["cells"].items():
            for pin, bits in cell["connections"].items():
                if self.modules[cell["type"]]["ports"][pin]["direction"] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.port_of = {}
        for port, info in self.top["ports"].items():
            for index, bit in enumerate(info["bits"]):
                self.port_of[bit] = f"{port}[{index}]"
        self.values = {}

    def classify(self, bit):
        """A net is a constant, a source (register, port, macro) or a gate output."""
        if bit in ("0", "x", "z"):
            return "constant", 0
        if bit == "1":
            return "constant", self.mask
        if bit in self.port_of:
            return "source", "port " + self.port_of[bit]
        if bit not in self.driver:
            return "source", f"undriven {bit}"
        name, pin, index = self.driver[bit]
        cell = self.top["cells"][name]
        expression = self.functions.get(cell["type"], {}).get(pin)
        if expression is None:
            # Flops, clock gates and macros are sources, by register name
            if cell["type"].startswith("RM_"):
                return "source", f"{name}/{pin}[{index}]"
            return "source", name.split("$")[0]
        inputs = {p: b[0] for p, b in cell["connections"].items()
                  if self.modules[cell["type"]]["ports"][p]["direction"] == "input"}
        return "gate", (expression, inputs)

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(self.width)
        return self.sources[key]

    def support(self, bit, limit):
        """Source keys of a net's cone, or None past the limit."""
        keys = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind, item = self.classify(current)
            if kind == "source":
                keys.add(item)
                if len(keys) > limit:
                    return None
            elif kind == "gate":
                stack.extend(item[1].values())
        return keys

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, item = self.classify(current)
            if kind == "constant":
                self.values[current] = item
            elif kind == "source":
                self.values[current] = self.source(item)
            else:
                expression, inputs = item
                missing = [b for b in inputs.values() if b not in self.values and b != current]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: self.values[b] if b in self.values else self.value(b) for p, b in inputs.items()}
                self.values[current] = eval(expression) & self.mask
            stack.pop()
        return self.values[bit]


# A match by signature is taken only where the two cones agree on every
# assignment of their sources, so a difference on a rare input (an address
# decode, say) can't slip through. Cones with more sources are copied.
EXHAUSTIVE_SOURCES = 20


def equal_cones(new_design, new_bit, start_design, start_bit, functions):
    new_support = Simulator(new_design, functions, {}, 1).support(new_bit, EXHAUSTIVE_SOURCES)
    start_support = Simulator(start_design, functions, {}, 1).support(start_bit, EXHAUSTIVE_SOURCES)
    if new_support is None or start_support is None:
        return False
    keys = sorted(new_support | start_support)
    if len(keys) > EXHAUSTIVE_SOURCES:
        return False
    width = 1 << len(keys)
    tables = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        table = 0
        for offset in range(0, width, period):
            table |= pattern << offset
        tables[key] = table & ((1 << width) - 1)
    new_value = Simulator(new_design, functions, dict(tables), width).value(new_bit)
    start_value = Simulator(start_design, functions, dict(tables), width).value(start_bit)
    return new_value == start_value


def main():
    if len(sys.argv) < 7:
        sys.exit("usage: patch_cones.py NETLIST.json REGISTERS.txt REFERENCE_FLOP OUT.tcl START.json LIBERTY...")
    netlist, register_file, reference, out_path, start_netlist = sys.argv[1:6]
    functions = liberty_functions(sys.argv[6:])
    if not functions:
        sys.exit("no cell function in " + " ".join(sys.argv[6:]))
    design = json.load(open(netlist))
    start = json.load(open(start_netlist))
    random.seed(1)
    sources = {}
    new_simulator = Simulator(design, functions, sources)
    start_simulator = Simulator(start, functions, sources)

    # Nets of the database by signature. Where several match, the one with a
    # gate (not a buffer) as driver and the fewest loads is taken.
    start_top = start["modules"]["tpg_top"]
    loads = {}
    for cell in start_top["cells"].values():
        for pin, bits in cell["connections"].items():
            if start["modules"][cell["type"]]["ports"][pin]["direction"] == "input":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    names = {}
    for name, info in start_top["netnames"].items():
        if len(info["bits"]) == 1 and isinstance(info["bits"][0], int):
            names.setdefault(info["bits"][0], name)
    existing = {}
    for bit, (name, pin, index) in start_simulator.driver.items():
        cell = start_top["cells"][name]
        if cell["type"] not in functions or pin not in functions[cell["type"]] or bit not in names:
            continue
        if re.match(r"^sg13g2_(tie|antenna|fill|decap)", cell["type"]):
            continue
        signature = start_simulator.value(bit)
        rank = (BUFFER.match(cell["type"]) is not None, loads.get(bit, 0))
        existing.setdefault(signature, []).append((rank, names[bit], bit))
    matched = {}
    rejected = set()
    modules = design["modules"]
    top = modules["tpg_top"]
    cells = top["cells"]

    def direction(cell, pin):
        return modules[cell["type"]]["ports"][pin]["direction"]

    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if direction(cell, pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)
    port_of = {}
    for port, info in top["ports"].items():
        for index, bit in enumerate(info["bits"]):
            port_of[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"

    patterns = [line.split("#")[0].strip() for line in open(register_file)]
    patterns = [re.compile(p) for p in patterns if p]
    targets = sorted(n for n, c in cells.items() if flop(c["type"]) and any(p.fullmatch(register_name(n)) for p in patterns))
    if not targets:
        sys.exit("no register matches " + register_file)
    unmatched = [p.pattern for p in patterns if not any(p.fullmatch(register_name(t)) for t in targets)]
    if unmatched:
        sys.exit("patterns that match no register: " + " ".join(unmatched))

    # Buffers are wires
    def resolve(bit):
        while isinstance(bit, int) and bit in driver:
            name, pin = driver[bit]
            cell = cells[name]
            if not BUFFER.match(cell["type"]):
                break
            bit = cell["connections"]["A"][0]
        return bit

    copied = {}
    copied_targets = {}
    nets = {}

    def connection(bit):
        bit = resolve(bit)
        if isinstance(bit, str):
            sys.exit(f"constant {bit} in a cone; the netlist should tie it through a cell")
        if bit in port_of:
            return f"p:{port_of[bit]}"
        if bit not in driver:
            sys.exit(f"net bit {bit} has no driver")
        name, pin = driver[bit]
        cell = cells[name]
        if flop(cell["type"]):
            if pin != "Q":
                sys.exit(f"{name}: cone reads pin {pin}")
            return f"q:{register_name(name)}"
        signature = new_simulator.value(bit)
        if signature in existing and signature not in (0, MASK):
            for rank, start_name, start_bit in sorted(existing[signature]):
                if equal_cones(design, bit, start, start_bit, functions):
                    matched[bit] = start_name
                    return "d:" + start_name
                rejected.add(bit)
        visit(name)
        nets.setdefault(bit, f"n{len(nets)}")
        return f"n:{nets[bit]}"

    def visit(name):
        if name in copied:
            return
        copied[name] = None
        cell = cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if direction(cell, pin) == "output":
                bit = bits[0]
                nets.setdefault(bit, f"n{len(nets)}")
                pins[pin] = f"n:{nets[bit]}"
        for pin, bits in cell["connections"].items():
            if direction(cell, pin) == "input":
                pins[pin] = connection(bits[0])
        copied[name] = (cell["type"], pins)

    # Each register's cone, for placement: the cells that it holds and the
    # registers that feed it
    def cone(bit, cells_seen, leaves):
        bit = resolve(bit)
        if not isinstance(bit, int) or bit in port_of or bit not in driver or bit in matched:
            return
        name, pin = driver[bit]
        if flop(cells[name]["type"]):
            leaves.add(register_name(name))
            return
        if name in cells_seen:
            return
        cells_seen.add(name)
        for pin, bits in cells[name]["connections"].items():
            if direction(cells[name], pin) == "input":
                cone(bits[0], cells_seen, leaves)

    # One reference register, or pairs PATTERN=REFERENCE separated by commas
    # where the changed registers sit on several clock or reset nets
    if "=" in reference:
        pairs = [item.split("=", 1) for item in reference.split(",")]
    else:
        pairs = [(".*", reference)]
    reference_cells = {}
    for _, name in pairs:
        reference_cells[name] = next((c for n, c in cells.items() if register_name(n) == name), None)
        if reference_cells[name] is None:
            sys.exit(f"reference register {name} not found")
    registers = []
    references = {}
    for name in targets:
        cell = cells[name]
        d = connection(cell["connections"]["D"][0])
        own = next((ref for pattern, ref in pairs if re.fullmatch(pattern, register_name(name))), None)
        if own is None:
            sys.exit(f"{name}: no reference register given for it")
        references[register_name(name)] = own
        reference_cell = reference_cells[own]
        for pin in ("CLK", "RESET_B"):
            if resolve(cell["connections"][pin][0]) != resolve(reference_cell["connections"][pin][0]):
                sys.exit(f"{name}: {pin} is not on the reference register's net")
        cone_cells, leaves = set(), set()
        cone(cell["connections"]["D"][0], cone_cells, leaves)
        for member in cone_cells:
            copied_targets.setdefault(member, []).append(register_name(name))
        registers.append((name, cell["type"], d, sorted(leaves)))

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco2/patch_cones.py from {netlist}; do not edit\n")
        out.write(f"# {len(registers)} registers, {len(copied)} cone cells, "
                  f"{len(set(matched.values()))} nets of the database taken as they are\n")
        if len(pairs) == 1:
            out.write(f"set patch_reference {{{reference}}}\n")
        else:
            out.write("set patch_references {\n")
            for register, own in sorted(references.items()):
                out.write(f"    {{{register}}} {{{own}}}\n")
            out.write("}\n")
        out.write("set patch_registers {\n")
        for name, master, d, leaves in registers:
            leaf_list = " ".join("{" + leaf + "}" for leaf in leaves)
            out.write(f"    {{{{{name}}} {master} {d} {{{leaf_list}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name, (master, pins) in sorted(copied.items()):
            pairs = " ".join(f"{pin} {value}" for pin, value in sorted(pins.items()))
            feeds = " ".join("{" + target + "}" for target in sorted(set(copied_targets[name])))
            out.write(f"    {{{{{name}}} {master} {{{pairs}}} {{{feeds}}}}}\n")
        out.write("}\n")
    print(f"{len(registers)} registers, {len(copied)} cone cells, {len(nets)} nets, "
          f"{len(set(matched.values()))} nets of the database taken as they are, "
          f"{len(rejected)} signature matches rejected")


if __name__ == "__main__":
    main()
