#!/usr/bin/env python3
"""Give every load of an asynchronously cleared signal its own old or new value.

We follow the reset pin through logic to the flops it clears, and on through
their outputs to the flops those clear, until nothing new is found. Every
clocked cell whose D reads the pin or one of those flops is a load, and its D
becomes a free choice, bit by bit, between D now and D one solver step
before, taken only in the step in which the clear lands.

With --source the clear comes from a flop of the design instead of the pin.
That flop's readers then see its Q one solver step late, so the clear lands
in the half cycle after the flop's own edge, and the flops it clears load
normally at that edge before they are cleared.
"""

import argparse
import collections
import json
import sys

# Cells with state or without outputs, which the fanout does not pass.
STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
    "$dffsre", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch",
    "$dlatchsr", "$sr", "$ff", "$anyseq", "$anyconst", "$anyinit",
    "$allseq", "$allconst", "$check", "$assert", "$assume", "$cover",
    "$live", "$fair", "$print", "$scopeinfo", "$mem", "$mem_v2",
    "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
    "$meminit_v2",
}

# asynchronous controls and data inputs of every cell that holds state
ASYNC_PORTS = {
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"),
    "$aldffe": ("ALOAD", "AD"), "$dffsr": ("SET", "CLR"),
    "$dffsre": ("SET", "CLR"), "$adlatch": ("ARST",),
    "$dlatchsr": ("SET", "CLR"), "$sr": ("SET", "CLR"),
}
CLOCK_PORTS = {
    "$dff": ("CLK",), "$dffe": ("CLK",), "$adff": ("CLK",),
    "$adffe": ("CLK",), "$aldff": ("CLK",), "$aldffe": ("CLK",),
    "$dffsr": ("CLK",), "$dffsre": ("CLK",), "$sdff": ("CLK",),
    "$sdffe": ("CLK",), "$sdffce": ("CLK",), "$dlatch": ("EN",),
    "$adlatch": ("EN",), "$dlatchsr": ("EN",),
}
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr")


def data_ports(kind):
    return ("D",) if kind in LATCHES else ("D", "EN", "SRST", "CE")

# cells whose output bit i reads only bit i of these inputs
BITWISE = {
    "$and": ("A", "B"), "$or": ("A", "B"), "$xor": ("A", "B"),
    "$xnor": ("A", "B"), "$not": ("A",), "$pos": ("A",), "$buf": ("A",),
    "$bwmux": ("A", "B", "S"), "$mux": ("A", "B"),
}


def parameter(value, width=32):
    return format(value, "0{}b".format(width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    origin = parser.add_mutually_exclusive_group(required=True)
    origin.add_argument("--pin")
    origin.add_argument("--source")
    parser.add_argument("--landed", required=True)
    parser.add_argument("--clock")
    parser.add_argument("--move-clear", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    with open(options.netlist) as file:
        design = json.load(file)
    module = design["modules"][options.top]
    cells = module["cells"]

    def port_bits(cell, port):
        return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]

    def fail(message):
        print("clear_loads: " + message, file=sys.stderr)
        sys.exit(1)

    if options.pin and options.pin not in module["ports"]:
        fail("no port " + options.pin)
    if options.landed not in module["netnames"]:
        fail("no net " + options.landed)
    landed_bits = module["netnames"][options.landed]["bits"]
    if len(landed_bits) != 1 or not isinstance(landed_bits[0], int):
        fail(options.landed + " must be one driven bit")
    landed = landed_bits[0]

    # A bad input for the proof, where the flops cleared by one net are
    # cleared by another instead
    if options.move_clear:
        moved_from, moved_to = options.move_clear
        for net in moved_from, moved_to:
            if net not in module["netnames"] or len(module["netnames"][net]["bits"]) != 1:
                fail(net + " must be a net of one bit")
        old_bit = module["netnames"][moved_from]["bits"][0]
        new_bit = module["netnames"][moved_to]["bits"][0]
        moved = 0
        for cell in cells.values():
            for port in ASYNC_PORTS.get(cell["type"], ()):
                bits = cell["connections"][port]
                if old_bit in bits:
                    cell["connections"][port] = [new_bit if bit == old_bit else bit for bit in bits]
                    moved += 1
        if moved == 0:
            fail("no clear reads " + moved_from)
        print("clear_loads: {} clears moved from {} to {}".format(moved, moved_from, moved_to))

    # new bits above every bit in use
    used = [bit for cell in cells.values() for bits in cell["connections"].values()
            for bit in bits if isinstance(bit, int)]
    used += [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(used) + 1

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def add_cell(name, kind, parameters, directions, connections):
        if name in cells:
            fail("cell {} exists already".format(name))
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    # clear from a flop, one step late
    if options.source:
        if options.source not in module["netnames"]:
            fail("no net " + options.source)
        source_bits = module["netnames"][options.source]["bits"]
        drivers = [name for name, cell in cells.items()
                   if cell["type"] in CLOCK_PORTS and any(bit in source_bits for bit in port_bits(cell, "Q"))]
        if len(drivers) != 1 or any(not isinstance(bit, int) for bit in source_bits):
            fail(options.source + " must be the Q of one flop")
        if options.clock:
            source_cell = cells[drivers[0]]
            if port_bits(source_cell, CLOCK_PORTS[source_cell["type"]][0]) != module["netnames"][options.clock]["bits"][:1]:
                fail("{} is not clocked by {}".format(options.source, options.clock))
        delayed = new_bits(len(source_bits))
        rename = dict(zip(source_bits, delayed))
        rewired = 0
        for name, cell in cells.items():
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                bits = cell["connections"][port]
                if any(bit in rename for bit in bits):
                    cell["connections"][port] = [rename.get(bit, bit) for bit in bits]
                    rewired += 1
        if rewired == 0:
            fail(options.source + " has no reader")
        add_cell("$clear_loads$source_delay", "$ff", {"WIDTH": parameter(len(source_bits))},
                 {"D": "input", "Q": "output"}, {"D": source_bits, "Q": delayed})
        module["netnames"][options.source + "$landing"] = {"hide_name": 0, "bits": delayed, "attributes": {}}

    # bit to the combinational outputs that read it
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in STATE_CELLS:
            continue
        directions = cell["port_directions"]
        outputs = [port for port, direction in directions.items() if direction == "output"]
        inputs = [port for port, direction in directions.items() if direction == "input"]
        output_bits = [bit for port in outputs for bit in port_bits(cell, port)]
        width = len(output_bits)
        if kind in BITWISE and all(len(cell["connections"][port]) == width for port in BITWISE[kind]):
            for port in inputs:
                bits = cell["connections"][port]
                if port in BITWISE[kind]:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            readers[bit].append(output_bits[index])
                else:
                    for bit in port_bits(cell, port):
                        readers[bit].extend(output_bits)
        else:
            for port in inputs:
                for bit in port_bits(cell, port):
                    readers[bit].extend(output_bits)

    def fanout(sources):
        seen = set(sources)
        stack = list(sources)
        while stack:
            bit = stack.pop()
            for reader in readers.get(bit, ()):
                if reader not in seen:
                    seen.add(reader)
                    stack.append(reader)
        return seen

    # cleared flops, to a fixed point
    if options.pin:
        sources = set(module["ports"][options.pin]["bits"])
    else:
        sources = set(delayed)
    cleared = set()
    while True:
        cone = fanout(sources)
        found = [name for name, cell in cells.items()
                 if name not in cleared and cell["type"] in ASYNC_PORTS
                 and any(bit in cone for port in ASYNC_PORTS[cell["type"]] for bit in port_bits(cell, port))]
        if not found:
            break
        for name in found:
            cleared.add(name)
            sources.update(port_bits(cells[name], "Q"))

    # A clock reached by the clear would be a hazard this model leaves out.
    for name, cell in cells.items():
        for port in CLOCK_PORTS.get(cell["type"], ()):
            if any(bit in cone for bit in port_bits(cell, port)):
                fail("clock input {} of {} is reached by the clear".format(port, name))

    loads = [name for name, cell in cells.items()
             if cell["type"] in CLOCK_PORTS
             and any(bit in cone for port in data_ports(cell["type"]) for bit in port_bits(cell, port))]

    # A cleared flop stays cleared from the landing on, since the pin stays
    # low, so its own D needs no choice.
    kept = [name for name in loads if name not in cleared]
    for name in kept:
        kind = cells[name]["type"]
        if kind not in ("$dff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch"):
            fail("load {} is a {}, run dffunmap first".format(name, kind))

    # D one step before is the old value only if nothing but the pin moved in
    # that step, so no load that keeps its D may read another input of the harness.
    for port, info in module["ports"].items():
        if (options.pin and port == options.pin) or info["direction"] != "input":
            continue
        reached = fanout([bit for bit in info["bits"] if isinstance(bit, int)])
        for name in kept:
            if any(bit in reached for port_name in data_ports(cells[name]["type"])
                   for bit in port_bits(cells[name], port_name)):
                fail("load {} reads input {}".format(name, port))

    # Nor may a load read a flop that can move in that step. Flops on the
    # loads' own clock, or on that clock ANDed with a gate, cannot, but a
    # flop on link 0's clock can when that clock runs half a period off.
    if options.clock:
        if options.clock not in module["netnames"]:
            fail("no net " + options.clock)
        clock_bit = module["netnames"][options.clock]["bits"][0]
        gated = {bit for cell in cells.values() if cell["type"] == "$and"
                 and clock_bit in cell["connections"]["A"] + cell["connections"]["B"]
                 for bit in cell["connections"]["Y"]}

        def steady(name):
            kind = cells[name]["type"]
            if kind in ("$anyconst", "$allconst") or name in cleared:
                return True
            if kind not in CLOCK_PORTS:
                return False
            return all(bit == clock_bit or bit in gated
                       for port in CLOCK_PORTS[kind] for bit in port_bits(cells[name], port))

        for name in kept:
            for port in CLOCK_PORTS[cells[name]["type"]]:
                if port_bits(cells[name], port) != [clock_bit]:
                    fail("load {} is not clocked by {}".format(name, options.clock))
        moving = [name for name, cell in cells.items() if cell["type"] in STATE_CELLS and not steady(name)]
        moving_bits = [bit for name in moving for port, direction in cells[name]["port_directions"].items()
                       if direction == "output" for bit in port_bits(cells[name], port)]
        reached = fanout(moving_bits)
        for load in kept:
            if any(bit in reached for port_name in data_ports(cells[load]["type"])
                   for bit in port_bits(cells[load], port_name)):
                fail("load {} reads a flop that can move in the landing step".format(load))

    for index, name in enumerate(kept):
        cell = cells[name]
        data = cell["connections"]["D"]
        width = len(data)
        old = new_bits(width)
        choice = new_bits(width)
        select = new_bits(width)
        chosen = new_bits(width)
        prefix = "$clear_loads${}${}$".format(options.landed, index)

        add_cell(prefix + "old", "$ff", {"WIDTH": parameter(width)},
                 {"D": "input", "Q": "output"}, {"D": data, "Q": old})
        add_cell(prefix + "choice", "$anyseq", {"WIDTH": parameter(width)},
                 {"Y": "output"}, {"Y": choice})
        add_cell(prefix + "select", "$and",
                 {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(width),
                  "B_WIDTH": parameter(width), "Y_WIDTH": parameter(width)},
                 {"A": "input", "B": "input", "Y": "output"},
                 {"A": choice, "B": [landed] * width, "Y": select})
        add_cell(prefix + "mux", "$bwmux", {"WIDTH": parameter(width)},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": data, "B": old, "S": select, "Y": chosen})
        cell["connections"]["D"] = chosen
        module["netnames"][name + "$old_or_new"] = {"hide_name": 0, "bits": choice, "attributes": {}}

    with open(options.output, "w") as file:
        json.dump(design, file)

    # report by unit
    def unit(name):
        parts = name.replace("$driver$", "").split(".")
        return ".".join(parts[:2]) if parts[0] == "u_top" and len(parts) > 2 else parts[0]

    def summary(names):
        groups = collections.Counter()
        for name in names:
            groups[unit(name)] += len(cells[name]["connections"]["Q"])
        return groups

    with open(options.report, "w") as file:
        for title, names in (("cleared", cleared), ("loads", loads), ("loads the clear leaves alone", kept)):
            groups = summary(names)
            print("{}: {} cells, {} bits".format(title, len(names), sum(groups.values())), file=file)
            for group, bits in sorted(groups.items()):
                print("  {:40} {:5} bits".format(group, bits), file=file)
        latches = [name for name in kept if cells[name]["type"] == "$dlatch"]
        print("row gate latches among them: {}".format(len(latches)), file=file)
        for name in sorted(kept):
            if cells[name]["type"] != "$dlatch":
                print("  " + name.replace("$driver$", ""), file=file)

    print("clear_loads: {} cleared cells, {} loads, {} of them not cleared".format(len(cleared), len(loads), len(kept)))


if __name__ == "__main__":
    main()
