#!/usr/bin/env python3
# Clock gate copies merged back into their originals
"""Write a netlist copy with every clock gate copy merged into its original."""

import argparse
import re
import sys
from collections import defaultdict

COPY_NAME = re.compile(r"^(.*)_copy([0-9]+)$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?")


def fail(message):
    print(f"merge_gate_copies: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Return per cell: pin directions, and 'buffer', 'inverter', 'gate' or None."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
        if not starts:
            fail(f"no cell in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                name = pin.group(1)
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', rest)
                pins[name] = direction.group(1) if direction else "unknown"
                function = re.match(r'[^{}]*?\bfunction\s*:\s*"([^"]*)"', rest, re.S)
                if function:
                    functions[name] = function.group(1).replace(" ", "")
            inputs = [pin for pin, kind in pins.items() if kind == "input"]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            kind = None
            gating = re.search(r'\bclock_gating_integrated_cell\s*:\s*"?(\w+)"?', body)
            if gating:
                kind = "gate"
            elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
                function = functions[outputs[0]].strip("()")
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                    kind = "inverter"
            cells[match.group(1)] = {"pins": pins, "kind": kind,
                                     "gating": gating.group(1) if gating else None,
                                     "input": inputs[0] if len(inputs) == 1 else None,
                                     "functions": functions}
    return cells


def parse_function(text):
    """Return (variables, evaluate) for a Liberty function such as (!A1&B)|C'."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            inner = factor()
            node = lambda values, inner=inner: not inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif token and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            raise ValueError(f"cannot read the function {text}")
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            right = factor()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def both():
        node = exclusive()
        while peek() in ("&", "*"):
            take()
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            right = both()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    evaluate = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text}")
    variables = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return variables, evaluate


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} does not hold exactly one module")
    return text


def parse_instances(text, cells):
    """Return a list of instances: (cell, name, {pin: net}, start, end) by statement."""
    instances = []
    body_start = text.index(");", text.index("module ")) + 2
    position = body_start
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    while True:
        end = text.find(";", position)
        if end < 0:
            break
        chunk_start = position
        match = statement.match(text, chunk_start)
        head = text[chunk_start:end].strip()
        if head.startswith("endmodule"):
            break
        first = head.split(None, 1)[0] if head else ""
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            if first == "assign":
                fail("the netlist holds an assign statement, which this script does not follow")
            position = end + 1
            continue
        if not match or match.end() != end + 1:
            fail(f"cannot read the statement at offset {chunk_start}: {head[:120]}")
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
            pins[pin.group(1)] = pin.group(2)
        if cell not in cells and pins:
            fail(f"cell {cell} of {name} is in no Liberty file")
        instances.append((cell, name.rstrip(), pins, chunk_start, end + 1))
        position = end + 1
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    text = read_netlist(arguments.netlist)
    instances = parse_instances(text, cells)
    print(f"merge_gate_copies: {len(instances)} instances read from {arguments.netlist}")

    # Index the drivers of every net
    driver = {}
    by_name = {}
    for cell, name, pins, start, end in instances:
        by_name[name] = (cell, pins, start, end)
        for pin, net in pins.items():
            if cells.get(cell, {}).get("pins", {}).get(pin) == "output" and net:
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                driver[net] = (name, cell)

    # Follow a net back through buffers and inverters to its first other driver
    # Buffers and inverters are known by their output function in the Liberty
    # files, never by the cell name.
    def root(net):
        inversions = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, cell = driver[net]
            kind = cells[cell]["kind"]
            if kind not in ("buffer", "inverter"):
                break
            if kind == "inverter":
                inversions += 1
            net = by_name[name][1][cells[cell]["input"]]
        return net, inversions % 2

    # Compare two nets as functions of their combinational cones
    # A net is expanded through cells whose output has a Liberty function of
    # their own input pins, down to registers, clock gates, ports or the
    # depth limit. The two functions must agree on every assignment of the
    # nets where the expansion stopped, of which there may be at most 16.
    parsed = {}

    def cone(net, depth, leaves):
        if net in ("1'b0", "1'h0"):
            return lambda values: False
        if net in ("1'b1", "1'h1"):
            return lambda values: True
        if depth > 0 and net in driver:
            name, cell = driver[net]
            pins = by_name[name][1]
            output = next((pin for pin, value in pins.items()
                           if value == net and cells[cell]["pins"].get(pin) == "output"), None)
            function = cells[cell]["functions"].get(output)
            if function and cells[cell]["kind"] != "gate":
                if (cell, output) not in parsed:
                    parsed[(cell, output)] = parse_function(function)
                variables, evaluate = parsed[(cell, output)]
                if all(cells[cell]["pins"].get(variable) == "input" and pins.get(variable) for variable in variables):
                    inputs = {variable: cone(pins[variable], depth - 1, leaves) for variable in variables}
                    return lambda values, inputs=inputs, evaluate=evaluate: evaluate(
                        {variable: inner(values) for variable, inner in inputs.items()})
        leaves.add(net)
        return lambda values, net=net: values[net]

    def same_function(first, second):
        leaves = set()
        first_cone = cone(first, 8, leaves)
        second_cone = cone(second, 8, leaves)
        if len(leaves) > 16:
            return False, f"{len(leaves)} nets where the cones stop, over the limit of 16"
        order = sorted(leaves)
        for assignment in range(1 << len(order)):
            values = {net: bool(assignment >> index & 1) for index, net in enumerate(order)}
            if first_cone(values) != second_cone(values):
                differing = ", ".join(f"{net}={int(values[net])}" for net in order)
                return False, f"they differ at {differing}"
        return True, f"equal over {len(order)} nets ({', '.join(order)})"

    # Pair every copy with its original
    gates = [(cell, name, pins) for cell, name, pins, _, _ in instances
             if cells.get(cell, {}).get("kind") == "gate"]
    copies = []
    for cell, name, pins in gates:
        plain = name.lstrip("\\")
        found = COPY_NAME.match(plain)
        if not found:
            continue
        original = ("\\" if name.startswith("\\") else "") + found.group(1)
        if original not in by_name:
            fail(f"copy {plain} has no original {found.group(1)}")
        original_cell, original_pins, _, _ = by_name[original]
        if cells.get(original_cell, {}).get("kind") != "gate":
            fail(f"original {found.group(1)} of {plain} is no clock gate ({original_cell})")
        copy_kind = (cells[cell]["gating"], sorted(cells[cell]["pins"].items()))
        if copy_kind != (cells[original_cell]["gating"], sorted(cells[original_cell]["pins"].items())):
            fail(f"copy {plain} ({cell}) is another kind of clock gate than {found.group(1)} ({original_cell})")
        copies.append((name, pins, original, original_pins))
    print(f"merge_gate_copies: {len(gates)} clock gates, {len(copies)} of them copies")

    # Check that each copy sees the same clock, enable and test enable
    # A copy is merged only if each input leads to the original's net through
    # buffers and inverters, with the same parity, or, for an input that the
    # timing repair rebuilt, computes the same function of the same nets.
    # Both latches then take the same value at every low phase of the clock,
    # so both gated clocks are equal from the first low phase on. Before it,
    # a gated clock can only fall, and no register samples a falling edge.
    counts = defaultdict(int)
    renamed = {}
    removed = set()
    for name, pins, original, original_pins in copies:
        for pin in sorted(set(pins) | set(original_pins)):
            if cells[by_name[name][0]]["pins"].get(pin) != "input":
                continue
            mine, theirs = pins.get(pin), original_pins.get(pin)
            if mine == theirs:
                counts[f"{pin} same net"] += 1
                continue
            if mine is None or theirs is None:
                fail(f"{name.lstrip(chr(92))} pin {pin}: {mine}, the original's {theirs}")
            if root(mine) == root(theirs):
                counts[f"{pin} same source through buffers"] += 1
                continue
            if pin == "CLK":
                fail(f"{name.lstrip(chr(92))} pin CLK: {mine} leads to {root(mine)}, the original's {theirs} to {root(theirs)}")
            equal, detail = same_function(mine, theirs)
            if not equal:
                fail(f"{name.lstrip(chr(92))} pin {pin}: {mine} leads to {root(mine)}, the original's {theirs} to "
                     f"{root(theirs)}, and as functions of their cones {detail}")
            print(f"merge_gate_copies: {name.lstrip(chr(92))} pin {pin}: {mine} and the original's {theirs}, {detail}")
            counts[f"{pin} same function of the same nets"] += 1
        copy_output = pins.get("GCLK")
        original_output = original_pins.get("GCLK")
        if not copy_output or not original_output:
            fail(f"{name.lstrip(chr(92))} or its original has no gated clock net")
        renamed[copy_output] = original_output
        removed.add(name)

    # Report where the clock pins of the copies lead
    clock_roots = defaultdict(int)
    for name, pins, _, _ in copies:
        if "CLK" in pins:
            net, inversions = root(pins["CLK"])
            clock_roots[f"{net.lstrip(chr(92))}{' inverted' if inversions else ''}"] += 1
    for net, count in sorted(clock_roots.items()):
        print(f"merge_gate_copies: {count:6d} copies clocked from {net}")

    # Take a copy of a copy to the first original
    for net in renamed:
        target = renamed[net]
        while target in renamed:
            target = renamed[target]
        renamed[net] = target
    for label in sorted(counts):
        print(f"merge_gate_copies: {counts[label]:6d} copy pins with the {label.split(' ', 1)[1]} ({label.split()[0]})")

    # Write the netlist without the copies, their nets taken by the originals' nets
    pieces = []
    position = 0
    for cell, name, pins, start, end in instances:
        if name in removed:
            pieces.append(text[position:start])
            position = end
    pieces.append(text[position:])
    merged = "".join(pieces)
    declared = re.compile(r"^\s*wire\s+(\\\S+|\S+)\s*;\n", re.M)
    merged = declared.sub(lambda match: "" if match.group(1) in renamed else match.group(0), merged)

    def rename(match):
        token = match.group(0)
        if token in renamed:
            return renamed[token]
        return token
    merged = IDENTIFIER.sub(rename, merged)
    left = sorted(set(IDENTIFIER.findall(merged)) & set(renamed))
    if left:
        fail(f"{len(left)} copy nets remain in the merged netlist, such as {left[0]}")
    with open(arguments.out, "w") as output:
        output.write(f"// Written by scripts/merge_gate_copies.py from {arguments.netlist}: "
                     f"{len(removed)} clock gate copies merged into their originals\n")
        output.write(merged)
    print(f"merge_gate_copies: {len(removed)} copies merged, written {arguments.out}")


if __name__ == "__main__":
    main()
