#!/usr/bin/env python3
# Cells that the kit's late update withdraws, found by function in the
# installed Liberty: every delay cell, and the lowest drive of each buffer and
# inverter family (plain or three-state).
# Usage: banned_cells.py OUTPUT LIBERTY...

import os
import re
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# Liberty groups as nested dicts: {"name", "args", "attrs", "groups"}
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse(text, path):
    stream = list(tokens(text))
    position = 0

    def group(name, args):
        nonlocal position
        found = {"name": name, "args": args, "attrs": {}, "groups": []}
        while position < len(stream):
            word = stream[position]
            if word == "}":
                position += 1
                return found
            following = stream[position + 1] if position + 1 < len(stream) else ""
            if following == ":":
                value = stream[position + 2]
                position += 3
                while position < len(stream) and stream[position] != ";" and stream[position] != "}":
                    value += " " + stream[position]
                    position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
                found["attrs"][word] = value
            elif following == "(":
                end = stream.index(")", position)
                inner = [item for item in stream[position + 2:end] if item != ","]
                position = end + 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    found["groups"].append(group(word, inner))
                elif position < len(stream) and stream[position] == ";":
                    position += 1
                    found["attrs"].setdefault(word, inner)
                else:
                    found["attrs"].setdefault(word, inner)
            else:
                raise ValueError(f"{path}: unexpected '{word}' after {len(stream[:position])} tokens")
        raise ValueError(f"{path}: group {name} has no end")

    position = 0
    while position < len(stream) and stream[position] != "library":
        position += 1
    if position + 3 >= len(stream) or stream[position + 1] != "(":
        raise ValueError(f"{path}: no library group")
    end = stream.index(")", position)
    name = stream[position + 2]
    position = end + 2
    return group("library", [name])


def normal(expression):
    return re.sub(r"\s+", "", expression)


# The sense of a single-input function: "buffer", "inverter" or None
def sense(function, pin):
    text = normal(function)
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if text == pin:
        return "buffer"
    inverted = (f"!{pin}", f"!({pin})", f"({pin})'", f"{pin}'", f"(!{pin})")
    return "inverter" if text in inverted else None


def intrinsic_delay(pin):
    values = []
    for timing in pin["groups"]:
        if timing["name"] != "timing" or timing["attrs"].get("timing_type", "combinational") != "combinational":
            continue
        for table in timing["groups"]:
            if table["name"] in ("cell_rise", "cell_fall") and "values" in table["attrs"]:
                first = re.split(r"[,\s]+", table["attrs"]["values"][0].strip())[0]
                values.append(float(first))
    return sum(values) / len(values) if values else None


# Every cell with one data input and one output equal to it or its inverse
def single_input_cells(library):
    found = {}
    for cell in library["groups"]:
        if cell["name"] != "cell" or not cell["args"]:
            continue
        pins = [group for group in cell["groups"] if group["name"] == "pin"]
        outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
        inputs = [pin for pin in pins if pin["attrs"].get("direction") == "input"]
        if len(outputs) != 1 or any(pin["attrs"].get("direction") == "inout" for pin in pins):
            continue
        output = outputs[0]
        enable = normal(output["attrs"].get("three_state", ""))
        data = [pin for pin in inputs if pin["args"][0] not in re.findall(r"\w+", enable)]
        if len(data) != 1 or len(inputs) - len(data) > 1:
            continue
        kind = sense(output["attrs"].get("function", ""), data[0]["args"][0])
        if kind is None:
            continue
        name = cell["args"][0]
        # The name's stem, since the slow file gives sg13g2_einvn_8 the
        # footprint ITL and its smaller drives einvn
        family = re.sub(r"_\d+$", "", name)
        found[name] = {
            "kind": kind,
            "three_state": bool(enable),
            "family": family,
            "drive": float(output["attrs"].get("max_capacitance", 0.0)),
            "area": float(cell["attrs"].get("area", 0.0)),
            "delay": intrinsic_delay(output),
        }
    return found


# A non-inverting family counts as delay cells when its quickest member is
# over twice as slow, unloaded, as the quickest plain buffer. On this kit the
# delay cells come out 2.3 to 7.3 times as slow.
DELAY_RATIO = 2.0


def withdrawn(cells, path):
    families = {}
    for name, cell in cells.items():
        families.setdefault(cell["family"], []).append(name)
    for members in families.values():
        members.sort(key=lambda name: (cells[name]["drive"], cells[name]["area"], name))

    plain = {family: members for family, members in families.items()
             if all(cells[name]["kind"] == "buffer" and not cells[name]["three_state"] for name in members)}
    timed = {family: min(cells[name]["delay"] for name in members) for family, members in plain.items()
             if all(cells[name]["delay"] is not None for name in members)}
    if not timed:
        fail(f"{path}: no plain buffer with a delay table")
    quickest = min(timed, key=timed.get)

    kinds = {}
    for family, members in families.items():
        first = cells[members[0]]
        if family in timed and timed[family] > DELAY_RATIO * timed[quickest]:
            kind = "delay"
        else:
            kind = ("three-state " if first["three_state"] else "") + first["kind"]
        kinds.setdefault(kind, []).append(family)

    buffers = families[quickest]
    if len(buffers) < 2:
        fail(f"{path}: the buffer family {quickest} has one drive, so nothing can replace it")
    banned = {}
    for kind, names in kinds.items():
        for family in names:
            members = families[family]
            if kind == "delay":
                for name in members:
                    banned[name] = (kind, buffers[1])
            elif len(members) < 2:
                fail(f"{path}: {kind} family {family} has one drive, so nothing can replace it")
            else:
                banned[members[0]] = (kind, members[1])
    for kind in ("delay", "buffer", "inverter", "three-state buffer", "three-state inverter"):
        if not any(entry[0] == kind for entry in banned.values()):
            fail(f"{path}: no {kind} cell found")
    return banned, {family: timed[family] / timed[quickest] for family in timed}


def main():
    if len(sys.argv) < 3:
        fail("usage: banned_cells.py OUTPUT LIBERTY...")
    output, paths = sys.argv[1], sys.argv[2:]
    lists = []
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                library = parse(handle.read(), path)
        except (OSError, ValueError, IndexError) as error:
            fail(f"can't read the Liberty {path}: {error}")
        cells = single_input_cells(library)
        if not cells:
            fail(f"{path}: no buffer or inverter cell found")
        banned, ratios = withdrawn(cells, path)
        print(f"{path}: delay against the quickest buffer " +
              ", ".join(f"{family} {ratio:.2f}" for family, ratio in sorted(ratios.items(), key=lambda item: item[1])))
        lists.append(banned)

    # Every corner must withdraw the same cells
    for path, banned in zip(paths[1:], lists[1:]):
        if banned != lists[0]:
            fail(f"{path} gives another list than {paths[0]}")

    lines = [f"{name} {kind.replace(' ', '_')} {replacement}" for name, (kind, replacement) in sorted(lists[0].items())]
    with open(output + ".tmp", "w") as handle:
        handle.write("# cell kind replacement, generated by flow/eco/banned_cells.py from the kit's Liberty\n")
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".tmp", output)
    print(f"{len(lines)} withdrawn cells:")
    for line in lines:
        print(f"  {line}")


if __name__ == "__main__":
    main()
