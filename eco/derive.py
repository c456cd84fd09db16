#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
BLOCK = 4
BIASES = [0.5, 0.5, 0.9, 0.1, 0.99, 0.01, 0.998, 0.002]
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)?_$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                end = pin_start
                while depth and end < len(body):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[pin_start:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = (bus.group(2), None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    return eval("lambda v, ONES, ZEROS: " + expression)


# netlist

class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
                continue
            self.instance(statement, library)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)

    def declare(self, kind, text):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)$", text, re.S)
        names = [strip_name(name) for name in match.group(4).split(",") if name.strip()]
        bits = []
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def instance(self, statement, library):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell_type, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        if cell_type not in library:
            raise ValueError(f"no library cell {cell_type} for {name}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [strip_name(part) for part in self.split_concat(expression[1:-1])]
                width = len(parts)
                for index, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{width - 1 - index}]"] = part
            else:
                pins[pin.group(1)] = strip_name(expression)
        self.cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            direction = library[cell_type]["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input", None))[0]
            if direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    @staticmethod
    def split_concat(text):
        parts = []
        current = ""
        escaped = False
        for character in text:
            if escaped:
                current += character
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current += character
            elif character == ",":
                parts.append(current)
                current = ""
            else:
                current += character
        parts.append(current)
        return [part.strip() for part in parts]


# simulation

class Simulator:
    def __init__(self, netlist, library, leaf_values, held):
        self.netlist = netlist
        self.library = library
        self.leaf_values = leaf_values
        self.held = held
        self.values = {}
        self.functions = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        cell_type = self.netlist.cells[name][0]
        if self.library[cell_type]["sequential"] or self.library[cell_type]["pins"][re.sub(r"\[\d+\]$", "", pin)][1] is None:
            return ("state", base_name(name), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            inputs = [pins[p] for p, (direction, _) in self.library[cell_type]["pins"].items()
                      if direction == "input" and p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[cell_type]["pins"][pin][1]
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            arguments = {p: self.values[pins[p]] for p, (direction, _) in self.library[cell_type]["pins"].items()
                         if direction == "input" and p in pins}
            self.values[current] = self.functions[function](arguments, ONES, ZEROS)
            stack.pop()
        return self.values[net]

    def support(self, net, limit=4000):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            key = self.leaf_key(current)
            if key is not None:
                if key[0] != "const":
                    leaves.add(key)
                continue
            name, _ = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            for p, (direction, _) in self.library[cell_type]["pins"].items():
                if direction == "input" and p in pins:
                    stack.append(pins[p])
        return frozenset(leaves)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def make_leaf_values(seed, held):
    cache = {}
    group_biases = {}
    generator = np.random.default_rng(seed)
    blocks = WORDS // BLOCK

    # the bits of one bus share a bias in each block, so that a wide compare of a
    # register is met in some blocks while its neighbours vary
    def group_bias(key):
        group = re.sub(r"\[\d+\]$", "", key[1])
        if group not in group_biases:
            group_biases[group] = generator.choice(BIASES, size=blocks)
        return group_biases[group]

    def random_words(key):
        biases = np.repeat(group_bias(key), BLOCK)
        bits = generator.random((WORDS, 64)) < biases[:, None]
        return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)

    def leaf_values(key):
        if key[0] == "const":
            return ONES if key[1] else ZEROS
        if key[0] == "port" and key[1] in held:
            return ONES if held[key[1]] else ZEROS
        if key not in cache:
            if key[0] == "state" and key[2] == "QN":
                state = ("state", key[1], "Q")
                if state not in cache:
                    cache[state] = random_words(state)
                cache[key] = ~cache[state]
            else:
                cache[key] = random_words(key)
        return cache[key]
    return leaf_values


def output_pin(library, cell_type):
    return [p for p, (direction, _) in library[cell_type]["pins"].items() if direction == "output"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="changed registers, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--gate-old", action="store_true", help="keep the old data net where a gate on it serves")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    layout = Netlist(args.layout, library)
    patched = Netlist(args.patched, library)
    changed = [line.strip() for line in open(args.changed) if line.strip()]

    leaf_values = make_leaf_values(1, held)
    layout_sim = Simulator(layout, library, leaf_values, held)
    patched_sim = Simulator(patched, library, leaf_values, held)

    layout_registers = {base_name(name): name for name, (cell_type, _) in layout.cells.items()
                        if library[cell_type]["sequential"]}
    patched_registers = {base_name(name): name for name, (cell_type, _) in patched.cells.items()
                         if library[cell_type]["sequential"]}

    # every combinational net of the layout, by signature
    by_signature = defaultdict(list)
    for net in list(layout.driver):
        if layout_sim.leaf_key(net) is not None:
            continue
        by_signature[layout_sim.value(net).tobytes()].append(net)
    for net in layout.inputs:
        by_signature[layout_sim.value(net).tobytes()].append(net)

    def layout_leaf_net(key):
        if key[0] == "port":
            return key[1]
        if key[0] == "state":
            register = layout_registers.get(key[1])
            if register is None:
                raise SystemExit(f"derive: register {key[1]} is not in the layout")
            pins = layout.cells[register][1]
            if key[2] not in pins:
                raise SystemExit(f"derive: {register} has no pin {key[2]} in the layout")
            return pins[key[2]]
        raise SystemExit(f"derive: no layout net for leaf {key}")

    new_cells = []
    mapped = {}
    matched = []
    matches = {}
    costs = {}
    counter = [0]

    # a layout net with the function of a patched net, or of its complement
    def match(net):
        if net in matches:
            return matches[net]
        matches[net] = None
        value = patched_sim.value(net)
        support = None
        for kind, signature in (("net", value.tobytes()), ("complement", (~value).tobytes())):
            for candidate in by_signature.get(signature, []):
                if support is None:
                    support = patched_sim.support(net)
                if support is not None and layout_sim.support(candidate) == support:
                    matches[net] = (kind, candidate)
                    return matches[net]
        return None

    def inputs_of(net):
        name, _ = patched.driver[net]
        cell_type, pins = patched.cells[name]
        return name, [pins[p] for p, (direction, _) in library[cell_type]["pins"].items()
                      if direction == "input" and p in pins]

    # the patched cells that a net needs, found without building them
    def cost(net):
        if net in costs:
            return costs[net]
        if patched_sim.leaf_key(net) is not None:
            costs[net] = frozenset()
        elif match(net) is not None:
            costs[net] = frozenset() if match(net)[0] == "net" else frozenset([("inverter", net)])
        else:
            name, inputs = inputs_of(net)
            needed = {name}
            for input_net in inputs:
                needed |= cost(input_net)
            costs[net] = frozenset(needed)
        return costs[net]

    def add_cell(cell_type, connections, source):
        counter[0] += 1
        name = f"{args.prefix}_cell{counter[0]}"
        output = f"{args.prefix}_net{counter[0]}"
        for pin, (direction, _) in library[cell_type]["pins"].items():
            if direction == "output":
                connections[pin] = output
        new_cells.append((name, cell_type, connections, source))
        return output

    def realize(net, top=False):
        if net in mapped:
            return mapped[net]
        key = patched_sim.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                raise SystemExit(f"derive: constant {net} in a cone; a tie cell would be needed")
            mapped[net] = layout_leaf_net(key)
            return mapped[net]
        found = None if top else match(net)
        if found is not None:
            kind, candidate = found
            matched.append((net, candidate if kind == "net" else "~" + candidate))
            if kind == "net":
                mapped[net] = candidate
            else:
                mapped[net] = add_cell(args.inverter, {"A": candidate}, "complement of " + candidate)
            return mapped[net]
        name, pin = patched.driver[net]
        cell_type, pins = patched.cells[name]
        connections = {}
        for p, (direction, _) in library[cell_type]["pins"].items():
            if p in pins and direction != "output":
                connections[p] = realize(pins[p])
        mapped[net] = add_cell(cell_type, connections, name)
        return mapped[net]

    def cone_nets(net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            if patched_sim.leaf_key(current) is None:
                stack += inputs_of(current)[1]
        return nets

    # where the new function only takes cases away from the old one (or only adds
    # them), the old data net, which the layout has already timed, is kept and
    # gated by the cheapest net of the new cone that makes up the difference
    def gated(old, data):
        new_value = patched_sim.value(data)
        old_value = layout_sim.value(old)
        if not (new_value & ~old_value).any():
            gate, combine = args.and_gate, lambda x, y: x & y
        elif not (old_value & ~new_value).any():
            gate, combine = args.or_gate, lambda x, y: x | y
        else:
            return None
        best = None
        for net in cone_nets(data):
            if net == data:
                continue
            if not np.array_equal(combine(old_value, patched_sim.value(net)), new_value):
                continue
            size = len(cost(net))
            if best is None or size < best[0]:
                best = (size, net)
        if best is None:
            return None
        return add_cell(gate, {"A": old, "B": realize(best[1])}, f"gate of {old} by {best[1]}")

    # whole cones in the patched netlist, for comparison
    cone_cells = set()
    for register in changed:
        stack = [patched.cells[patched_registers[register]][1]["D"]]
        while stack:
            current = stack.pop()
            if patched_sim.leaf_key(current) is not None:
                continue
            name, _ = patched.driver[current]
            if name in cone_cells:
                continue
            cone_cells.add(name)
            cell_type, pins = patched.cells[name]
            stack += [pins[p] for p, (direction, _) in library[cell_type]["pins"].items()
                      if direction == "input" and p in pins]

    reconnect = []
    for register in changed:
        if register not in layout_registers or register not in patched_registers:
            raise SystemExit(f"derive: changed register {register} is missing in a netlist")
        data = patched.cells[patched_registers[register]][1]["D"]
        signature = patched_sim.value(data).tobytes()
        old = layout.cells[layout_registers[register]][1]["D"]
        if layout_sim.value(old).tobytes() == signature:
            print(f"derive: note: {register} differs in the proof but not in simulation")
        net = gated(old, data) if args.gate_old else None
        if net is None:
            net = realize(data, top=True)
        reconnect.append((layout_registers[register], "D", net, old))

    # cells that drive nothing once the data pins are moved
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for net in layout.outputs:
        load_count[net] = load_count.get(net, 0) + 1
    for _, _, _, old in reconnect:
        load_count[old] -= 1
    for _, _, connections, _ in new_cells:
        for pin, net in connections.items():
            if net in load_count:
                load_count[net] += 1
    removed = []
    stack = [old for _, _, _, old in reconnect]
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        cell_type, pins = layout.cells[name]
        if library[cell_type]["sequential"] or name in removed:
            continue
        outputs = [pins[p] for p in output_pin(library, cell_type) if p in pins]
        if any(load_count.get(o, 0) > 0 for o in outputs):
            continue
        removed.append(name)
        for p, (direction, _) in library[cell_type]["pins"].items():
            if direction == "input" and p in pins:
                load_count[pins[p]] -= 1
                stack.append(pins[p])

    with open(args.edits, "w") as file:
        for name, cell_type, connections, source in new_cells:
            file.write("cell\t%s\t%s\t%s\n" % (name, cell_type,
                       " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))))
        for register, pin, net, old in reconnect:
            file.write(f"connect\t{register}\t{pin}\t{net}\t{old}\n")
        for name in removed:
            file.write(f"remove\t{name}\t{layout.cells[name][0]}\n")

    summary = {
        "changed_registers": changed,
        "registers_reconnected": len(reconnect),
        "whole_cone_cells": len(cone_cells),
        "cells_new": len(new_cells),
        "cells_removed": len(removed),
        "nets_reused": len(matched),
        "new_cells": [{"name": n, "type": t, "from": s} for n, t, _, s in new_cells],
        "removed_cells": removed,
    }
    with open(args.summary, "w") as file:
        json.dump(summary, file, indent=1)
    print(f"derive: {len(changed)} changed registers, whole cones {len(cone_cells)} cells, "
          f"{len(new_cells)} new cells, {len(matched)} nets taken from the layout, {len(removed)} cells removed")


if __name__ == "__main__":
    sys.exit(main())
