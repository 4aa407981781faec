#!/usr/bin/env python3
"""Write enable of every buffer entry in release 1.3's final netlist.

For each link and entry we look for the net, common to the D cones of all
the entry's flops, that is a function of the write address alone and sits
nearest the flops. Its truth table over the eight addresses must pick out
the entry, and it may reach no flop outside the entry other than the
registers that the patch gives new cones, whose old cones it sweeps first.
The patch stage then drives the net from the entry's write select, so no
net that the patch cones take from the database may lie downstream of it. The result is a
Tcl list that the stage sources.
"""

import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/flow/eco2")
from patch_cones import Simulator, liberty_functions  # noqa: E402

ENTRY_WIDTH = 74


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: write_enables.py NETLIST.json PATCH_REGISTERS PATCH_CONES.tcl OUT.tcl LIBERTY...")
    netlist, register_file, cones_file, out_path = sys.argv[1:5]
    functions = liberty_functions(sys.argv[5:])
    patched = [re.compile(line.strip()) for line in open(register_file)
               if line.strip() and not line.startswith("#")]
    design = json.load(open(netlist))
    simulator = Simulator(design, functions, {}, 8)
    cells = simulator.top["cells"]
    modules = simulator.modules

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if modules[cell["type"]]["ports"][pin]["direction"] == "input":
                for bit in bits:
                    loads[bit].append((name, pin))

    def cone_nets(bit):
        nets = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            kind, item = simulator.classify(current)
            if kind == "gate":
                nets.add(current)
                stack.extend(item[1].values())
        return nets

    def reached_flops(bit):
        flops = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads[current]:
                kind, item = None, None
                outputs = [b[0] for p, b in cells[name]["connections"].items()
                           if modules[cells[name]["type"]]["ports"][p]["direction"] == "output"]
                if outputs and simulator.classify(outputs[0])[0] == "gate":
                    stack.extend(outputs)
                else:
                    flops.add(name.split("$")[0])
        return flops

    results = []
    for link in range(4):
        unit = f"u_elastic_buffer_{link}"
        address = [f"{unit}.write_address[{i}]" for i in range(3)]
        by_entry = collections.defaultdict(list)
        for name, cell in cells.items():
            match = re.fullmatch(re.escape(unit) + r"\.entries\[(\d+)\]\$\w+", name)
            if match:
                by_entry[int(match.group(1)) // ENTRY_WIDTH].append(cell)
        if sorted(by_entry) != list(range(8)):
            sys.exit(f"{unit}: entries found for {sorted(by_entry)}, not 0 to 7")

        for entry in range(8):
            common = None
            for cell in by_entry[entry]:
                nets = {n for n in cone_nets(cell["connections"]["D"][0])
                        if simulator.support(n, 3) and simulator.support(n, 3) <= set(address)}
                common = nets if common is None else common & nets
            if not common:
                sys.exit(f"{unit} entry {entry}: no address net common to its {len(by_entry[entry])} flops")
            # the one nearest the flops lies upstream of no other
            nearest = [n for n in common if not any(n in cone_nets(other) for other in common if other != n)]
            if len(nearest) != 1:
                sys.exit(f"{unit} entry {entry}: {len(nearest)} nearest address nets")
            net = nearest[0]

            # truth table over the eight addresses
            sources = {key: sum(((value >> index) & 1) << value for value in range(8))
                       for index, key in enumerate(address)}
            table = Simulator(design, functions, sources, 8).value(net)
            values = [(table >> value) & 1 for value in range(8)]
            others = {values[value] for value in range(8) if value != entry}
            if len(others) != 1 or values[entry] in others:
                sys.exit(f"{unit} entry {entry}: net does not decode the entry, table {values}")
            wanted = {name.split("$")[0] for name, c in cells.items() if c in by_entry[entry]}
            reached = reached_flops(net)
            if not wanted <= reached:
                sys.exit(f"{unit} entry {entry}: the enable misses {len(wanted - reached)} of its flops")
            extra = sorted(r for r in reached - wanted if not any(p.fullmatch(r) for p in patched))
            if extra:
                sys.exit(f"{unit} entry {entry}: the enable also reaches {extra[:3]}")
            results.append((link, entry, net_name(design, net), "high" if values[entry] else "low",
                            sorted(reached - wanted)))

    # nets that the cones take from the database
    netnames = design["modules"]["tpg_top"]["netnames"]
    enables = {netnames[name]["bits"][0]: name for _, _, name, _, _ in results}
    for name in sorted(set(re.findall(r"\bd:([^\s{}]+)", open(cones_file).read()))):
        if name not in netnames:
            sys.exit(f"{cones_file} takes {name}, which the netlist lacks")
        upstream = enables.keys() & cone_nets(netnames[name]["bits"][0])
        if upstream:
            sys.exit(f"the cones take {name}, which lies downstream of enable {enables[upstream.pop()]}")

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco5/write_enables.py from {netlist}; do not edit\n")
        out.write("set write_enables {\n")
        for link, entry, name, polarity, _ in results:
            out.write(f"    {{{link} {entry} {{{name}}} {polarity}}}\n")
        out.write("}\n")
    for link, entry, name, polarity, patched_too in results:
        also = f", also old cones of {' '.join(patched_too)}" if patched_too else ""
        print(f"link {link} entry {entry}: {name}, active {polarity}{also}")


def net_name(design, bit):
    names = [n for n, info in design["modules"]["tpg_top"]["netnames"].items() if bit in info["bits"]]
    names = [n for n in names if len(design["modules"]["tpg_top"]["netnames"][n]["bits"]) == 1] or names
    if not names:
        sys.exit(f"net {bit} has no name")
    return min(names, key=len)


if __name__ == "__main__":
    main()
