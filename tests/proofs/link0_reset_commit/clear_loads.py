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

With --late a bit that such a load took while its D was changing may settle
late. Every load at the next edge that reads it, through logic or directly,
then takes, bit by bit, its D as it is or its D with the late bits still at
their values from before the first edge.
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
    parser.add_argument("--write-clock")
    parser.add_argument("--late", action="store_true")
    parser.add_argument("--move-clear", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--add-clear", nargs=2, metavar=("PREFIX", "NET"))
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

    # Another bad input, where the flops under one name get an asynchronous
    # clear to zero from a net that is low in reset
    if options.add_clear:
        prefix, net = options.add_clear
        if net not in module["netnames"] or len(module["netnames"][net]["bits"]) != 1:
            fail(net + " must be a net of one bit")
        clear_bit = module["netnames"][net]["bits"][0]
        given = 0
        for name, cell in cells.items():
            if cell["type"] == "$dff" and name.replace("$driver$", "").startswith(prefix):
                width = len(cell["connections"]["Q"])
                cell["type"] = "$aldff"
                cell["parameters"]["ALOAD_POLARITY"] = parameter(0)
                cell["port_directions"].update({"ALOAD": "input", "AD": "input"})
                cell["connections"].update({"ALOAD": [clear_bit], "AD": ["0"] * width})
                given += 1
        if given == 0:
            fail("no flop without a clear under " + prefix)
        print("clear_loads: {} flops under {} cleared by {}".format(given, prefix, net))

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
    def find_readers():
        found = collections.defaultdict(list)
        for cell in cells.values():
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
                                found[bit].append(output_bits[index])
                    else:
                        for bit in port_bits(cell, port):
                            found[bit].extend(output_bits)
            else:
                for port in inputs:
                    for bit in port_bits(cell, port):
                        found[bit].extend(output_bits)
        return found

    readers = find_readers()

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

    # Nor may a load read a flop that can move in that step. The harness
    # lands the clear between two edges of --clock, so no flop on that clock,
    # or on that clock ANDed with a gate, moves then. A load on --write-clock
    # matters only when that clock rises in the next step, and then it did not
    # rise in the landing step, so the flops on it hold too. A flop on link
    # 0's clock can still move under a load on the core clock when that clock
    # runs half a period off.
    def clock_net(net):
        if net not in module["netnames"]:
            fail("no net " + net)
        bit = module["netnames"][net]["bits"][0]
        gates = {output for cell in cells.values() if cell["type"] == "$and"
                 and bit in cell["connections"]["A"] + cell["connections"]["B"]
                 for output in cell["connections"]["Y"]}
        return {bit} | gates

    def clock_bits(name):
        return {bit for port in CLOCK_PORTS.get(cells[name]["type"], ())
                for bit in cells[name]["connections"][port]}

    if options.clock:
        core_clocks = clock_net(options.clock)
        clock_bit = module["netnames"][options.clock]["bits"][0]
        allowed = {clock_bit: core_clocks}
        if options.write_clock:
            write_clocks = clock_net(options.write_clock)
            allowed[module["netnames"][options.write_clock]["bits"][0]] = write_clocks | core_clocks

        for name in kept:
            own = clock_bits(name)
            if len(own) != 1 or next(iter(own)) not in allowed:
                fail("load {} is not clocked by {}".format(name, " or ".join(filter(None, (options.clock, options.write_clock)))))

        for own, steady_clocks in allowed.items():
            moving_bits = [bit for name, cell in cells.items() if cell["type"] in STATE_CELLS
                           and cell["type"] not in ("$anyconst", "$allconst") and name not in cleared
                           and not (cell["type"] in CLOCK_PORTS and clock_bits(name) <= steady_clocks)
                           for port, direction in cell["port_directions"].items()
                           if direction == "output" for bit in port_bits(cell, port)]
            reached = fanout(moving_bits)
            for load in kept:
                if clock_bits(load) == {own} and any(bit in reached for port_name in data_ports(cells[load]["type"])
                                                     for bit in port_bits(cells[load], port_name)):
                    fail("load {} reads a flop that can move in the landing step".format(load))

    changing = {}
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
        changing[name] = (data, old)

    late_sources = []
    late_loads = []
    if options.late:
        if not options.clock:
            fail("--late needs --clock")

        def delayed(bits, name):
            later = new_bits(len(bits))
            add_cell(name, "$ff", {"WIDTH": parameter(len(bits))}, {"D": "input", "Q": "output"},
                     {"D": bits, "Q": later})
            return later

        def gate(kind, a, b, name):
            width = len(a)
            output = new_bits(width)
            add_cell(name, kind,
                     {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(width),
                      "B_WIDTH": parameter(width), "Y_WIDTH": parameter(width)},
                     {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": output})
            return output

        def choose(a, b, select, name):
            output = new_bits(len(a))
            add_cell(name, "$bwmux", {"WIDTH": parameter(len(a))},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"},
                     {"A": a, "B": b, "S": select, "Y": output})
            return output

        # Only the flops of the first core edge settle late here. The write
        # clock's loads at the fall are the entry being written, which the
        # core side does not read at the next edge.
        late_sources = [name for name in kept if cells[name]["type"] != "$dlatch"
                        and clock_bits(name) == {clock_bit}]

        # The solver's steps from the landing: the first edge, then the step
        # whose D the next edge takes.
        prefix = "$clear_loads${}$late$".format(options.landed)
        landed_later = delayed(delayed([landed], prefix + "landed_1"), prefix + "landed_2")

        # Each late bit, as a load at the next edge sees it: its value from
        # before the first edge where its D was changing and the solver says
        # so, and its settled value otherwise
        seen = {}
        readers = find_readers()
        cone = fanout([bit for name in late_sources for bit in port_bits(cells[name], "Q")])
        copy_cells = [name for name, cell in cells.items() if cell["type"] not in STATE_CELLS
                      and any(bit in cone for port, direction in cell["port_directions"].items()
                              if direction == "input" for bit in port_bits(cell, port))]
        late_loads = [name for name, cell in cells.items() if cell["type"] in CLOCK_PORTS
                      and any(bit in cone for port in data_ports(cell["type"]) for bit in port_bits(cell, port))]

        for name, cell in cells.items():
            if clock_bits(name) & cone:
                fail("clock input of {} is reached by a late bit".format(name))
            if any(bit in cone for port in ASYNC_PORTS.get(cell["type"], ()) for bit in port_bits(cell, port)):
                fail("asynchronous input of {} is reached by a late bit".format(name))
        for name in late_loads:
            if cells[name]["type"] not in ("$dff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch"):
                fail("load {} is a {}, run dffunmap first".format(name, cells[name]["type"]))
            if not clock_bits(name) <= core_clocks:
                fail("load {} of a late bit is not clocked by {}".format(name, options.clock))

        for index, name in enumerate(late_sources):
            data, old = changing[name]
            value = port_bits(cells[name], "Q")
            width = len(value)
            caught = gate("$and", gate("$xor", data, old, prefix + "{}$change".format(index)),
                          [landed] * width, prefix + "{}$caught".format(index))
            caught_later = delayed(delayed(caught, prefix + "{}$caught_1".format(index)),
                                   prefix + "{}$caught_2".format(index))
            before = delayed(delayed(value, prefix + "{}$before_1".format(index)), prefix + "{}$before_2".format(index))
            unsettled = new_bits(width)
            add_cell(prefix + "{}$unsettled".format(index), "$anyseq", {"WIDTH": parameter(width)},
                     {"Y": "output"}, {"Y": unsettled})
            late = gate("$and", caught_later, unsettled, prefix + "{}$late".format(index))
            seen.update(zip(value, choose(value, before, late, prefix + "{}$seen".format(index))))
            module["netnames"][name.replace("$driver$", "") + "$late"] = {"hide_name": 0, "bits": unsettled, "attributes": {}}

        # the logic from the late bits to the loads, a second time on what the loads see
        copied = dict(seen)
        for name in copy_cells:
            for port, direction in cells[name]["port_directions"].items():
                if direction == "output":
                    for bit in port_bits(cells[name], port):
                        copied[bit] = new_bits(1)[0]
        for index, name in enumerate(copy_cells):
            cell = cells[name]
            connections = {port: [copied.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
                           for port, bits in cell["connections"].items()}
            add_cell(prefix + "copy${}".format(index), cell["type"], dict(cell["parameters"]),
                     dict(cell["port_directions"]), connections)

        for index, name in enumerate(late_loads):
            cell = cells[name]
            data = cell["connections"]["D"]
            width = len(data)
            unsettled_data = [copied.get(bit, bit) if isinstance(bit, int) else bit for bit in data]
            choice = new_bits(width)
            add_cell(prefix + "load{}$choice".format(index), "$anyseq", {"WIDTH": parameter(width)},
                     {"Y": "output"}, {"Y": choice})
            select = gate("$and", choice, landed_later * width, prefix + "load{}$select".format(index))
            cell["connections"]["D"] = choose(data, unsettled_data, select, prefix + "load{}$mux".format(index))
            module["netnames"][name.replace("$driver$", "") + "$settled_or_not"] = {"hide_name": 0, "bits": choice, "attributes": {}}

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
        def group(title, names):
            groups = summary(names)
            print("{}: {} cells, {} bits".format(title, len(names), sum(groups.values())), file=file)
            for unit_name, bits in sorted(groups.items()):
                print("  {:40} {:5} bits".format(unit_name, bits), file=file)

        for title, names in (("cleared", cleared), ("loads", loads), ("loads the clear leaves alone", kept)):
            group(title, names)
        latches = [name for name in kept if cells[name]["type"] == "$dlatch"]
        print("row gate latches among them: {}".format(len(latches)), file=file)
        for name in sorted(kept):
            if cells[name]["type"] != "$dlatch":
                print("  " + name.replace("$driver$", ""), file=file)
        if options.late:
            group("late bits", late_sources)
            group("loads of late bits at the next edge", late_loads)
            for name in sorted(late_loads):
                print("  " + name.replace("$driver$", ""), file=file)

    print("clear_loads: {} cleared cells, {} loads, {} of them not cleared".format(len(cleared), len(loads), len(kept)))
    if options.late:
        print("clear_loads: {} flops with late bits, {} loads of them at the next edge, {} cells copied".format(
            len(late_sources), len(late_loads), len(copy_cells)))


if __name__ == "__main__":
    main()
