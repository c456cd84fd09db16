#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import derive as base  # noqa: E402


def port_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: pins[match.group(1)], expression)


# leaf values that run through every combination of the listed leaves, and at random elsewhere
def exhaustive_leaf_values(listed, forced, held):
    random_values = base.make_leaf_values(2, held)
    patterns = {}
    samples = base.WORDS * 64
    if 2 ** len(listed) > samples:
        raise SystemExit(f"derive: {len(listed)} leaves are too many to enumerate")
    index = np.arange(samples) % (2 ** len(listed))
    for position, key in enumerate(listed):
        bits = ((index >> position) & 1).astype(bool)
        patterns[key] = np.packbits(bits.reshape(base.WORDS, 64), axis=1, bitorder="little").view(np.uint64).reshape(base.WORDS)

    def leaf_values(key):
        state = key
        invert = False
        if key[0] == "state" and key[2] == "QN":
            state = ("state", key[1], "Q")
            invert = True
        if state[0] == "state" and state[1] in forced:
            value = base.ONES if forced[state[1]] else base.ZEROS
        elif state in patterns:
            value = patterns[state]
        else:
            return random_values(key)
        return ~value if invert else value
    return leaf_values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--added", nargs="+", default=[], help="registers that only the patched netlist has")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--module", required=True, help="the new logic as a module, for mapping onto spares")
    parser.add_argument("--ports", required=True, help="the module's ports and their layout nets")
    parser.add_argument("--random", nargs="*", default=[],
                        help="registers left at random where a cone's leaves are enumerated")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = base.read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    layout = base.Netlist(args.layout, library)
    patched = base.Netlist(args.patched, library)
    changed = [line.strip() for line in open(args.changed) if line.strip()]

    leaf_values = base.make_leaf_values(1, held)
    layout_sim = base.Simulator(layout, library, leaf_values, held)
    patched_sim = base.Simulator(patched, library, leaf_values, held)

    def registers(netlist):
        return {base.base_name(name): name for name, (cell_type, _) in netlist.cells.items()
                if library[cell_type]["sequential"]}
    layout_registers = registers(layout)
    patched_registers = registers(patched)
    for register in args.added:
        if register in layout_registers or register not in patched_registers:
            raise SystemExit(f"derive: added register {register} is in the layout or missing in the patched netlist")
    for register in changed:
        if register not in layout_registers or register not in patched_registers:
            raise SystemExit(f"derive: changed register {register} is missing in a netlist")

    # every combinational net of the layout, by signature
    by_signature = {}
    for net in list(layout.driver) + sorted(layout.inputs):
        if net in layout.driver and layout_sim.leaf_key(net) is not None:
            continue
        by_signature.setdefault(layout_sim.value(net).tobytes(), []).append(net)

    # module ports: layout nets, the added registers' outputs and the new data nets
    inputs = {}
    outputs = {}
    statements = []
    matched = []

    def input_port(net, sense):
        port = port_name(net)
        inputs[port] = net
        return port if sense else f"~{port}"

    def state_net(key):
        if key[1] in args.added:
            port = port_name(f"{key[1]}/{key[2]}")
            inputs[port] = f"{key[1]}/{key[2]}"
            return port
        register = layout_registers.get(key[1])
        if register is None:
            raise SystemExit(f"derive: register {key[1]} is not in the layout")
        pins = layout.cells[register][1]
        if key[2] not in pins:
            raise SystemExit(f"derive: {register} has no pin {key[2]} in the layout")
        return input_port(pins[key[2]], True)

    matches = {}

    def match(net):
        if net in matches:
            return matches[net]
        matches[net] = None
        value = patched_sim.value(net)
        support = None
        for sense, signature in ((True, value.tobytes()), (False, (~value).tobytes())):
            for candidate in by_signature.get(signature, []):
                if support is None:
                    support = patched_sim.support(net)
                if support is not None and layout_sim.support(candidate) == support:
                    matches[net] = (sense, candidate)
                    return matches[net]
        return None

    # the patched cone down to nets that the layout has, as assignments
    realized = {}

    def realize(net, top=False):
        if net in realized:
            return realized[net]
        key = patched_sim.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                raise SystemExit(f"derive: constant {net} in a cone; a tie cell would be needed")
            if key[0] == "port":
                realized[net] = input_port(key[1], True)
            else:
                realized[net] = state_net(key)
            return realized[net]
        found = None if top else match(net)
        if found is not None:
            sense, candidate = found
            matched.append((net, candidate if sense else "~" + candidate))
            realized[net] = input_port(candidate, sense)
            return realized[net]
        name, pin = patched.driver[net]
        cell_type, pins = patched.cells[name]
        connections = {p: realize(pins[p]) for p, (direction, _) in library[cell_type]["pins"].items()
                       if p in pins and direction == "input"}
        wire = f"w{len(statements)}"
        function = library[cell_type]["pins"][pin][1]
        statements.append(f"  assign {wire} = {verilog_function(function, connections)}; // {cell_type} {name}")
        realized[net] = wire
        return wire

    for register in args.added:
        data = patched.cells[patched_registers[register]][1]["D"]
        outputs[port_name(register + "/D")] = (register + "/D", realize(data, top=True))

    # a changed register keeps its old data net where the new function only adds
    # cases to it, and the added cases are made from the fewest layout nets that
    # cover them over every combination of the leaves outside the counters
    notes = []
    for register in changed:
        data = patched.cells[patched_registers[register]][1]["D"]
        old = layout.cells[layout_registers[register]][1]["D"]
        support = sorted(patched_sim.support(data, 100000) | layout_sim.support(old, 100000))
        free = [key for key in support if key[0] == "state" and key[1] in args.added]
        listed = sorted({("state", key[1], "Q") if key[0] == "state" else key
                         for key in support if key not in free})
        listed = [key for key in listed if not (key[0] == "state" and key[1] in args.added)]

        # the difference only shows with the added register at one, so it is forced there
        enumerated = [key for key in listed if not any(key[1].startswith(prefix) for prefix in args.random)]
        exhaustive = exhaustive_leaf_values(enumerated, {name: 1 for name in args.added}, held)
        layout_exact = base.Simulator(layout, library, exhaustive, held)
        patched_exact = base.Simulator(patched, library, exhaustive, held)
        new_value = patched_exact.value(data)
        old_value = layout_exact.value(old)
        if (old_value & ~new_value).any():
            raise SystemExit(f"derive: {register} loses cases of its old data; only added cases are mapped")
        difference = new_value & ~old_value
        if not difference.any():
            raise SystemExit(f"derive: {register} shows no difference with {args.added} at one")

        # layout nets that cover the difference and stay inside it or the old data
        limit = set(enumerated)
        candidates = []
        word = re.sub(r"\[\d+\]$", "", register)
        stack = [layout.cells[name][1]["D"] for base_register, name in layout_registers.items()
                 if re.sub(r"\[\d+\]$", "", base_register) == word]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if layout_exact.leaf_key(net) is None and net in layout.driver:
                name, _ = layout.driver[net]
                cell_type, pins = layout.cells[name]
                stack += [pins[p] for p, (direction, _) in library[cell_type]["pins"].items()
                          if direction == "input" and p in pins]
            net_support = layout_exact.support(net, 20000)
            if net_support is None:
                continue
            normal = {("state", key[1], "Q") if key[0] == "state" else key for key in net_support}
            if not normal <= limit:
                continue
            value = layout_exact.value(net)
            if (difference & ~value).any() and (difference & value).any():
                continue
            candidates.append((len(net_support), net, (difference & value).any()))

        # one net, or the AND of two or three, that covers the difference and adds nothing to the old data
        allowed = difference | old_value
        terms = []
        signatures = set()
        for size, net, sense in sorted(candidates):
            value = layout_exact.value(net) if sense else ~layout_exact.value(net)
            if value.tobytes() not in signatures:
                signatures.add(value.tobytes())
                terms.append((size, net, sense, value))
        covers = []
        for size, net, sense, value in terms:
            if not (value & ~allowed).any():
                covers.append((1, 0 if sense else 1, size, [(net, sense)]))
        if not covers:
            for first in range(len(terms)):
                size_a, net_a, sense_a, value_a = terms[first]
                for second in range(first + 1, len(terms)):
                    size_b, net_b, sense_b, value_b = terms[second]
                    if not (value_a & value_b & ~allowed).any():
                        covers.append((2, (not sense_a) + (not sense_b), size_a + size_b,
                                       [(net_a, sense_a), (net_b, sense_b)]))
        if not covers:
            for first in range(len(terms)):
                size_a, net_a, sense_a, value_a = terms[first]
                for second in range(first + 1, len(terms)):
                    size_b, net_b, sense_b, value_b = terms[second]
                    both = value_a & value_b
                    if (both & ~allowed).sum() == 0:
                        continue
                    for third in range(second + 1, len(terms)):
                        size_c, net_c, sense_c, value_c = terms[third]
                        if not (both & value_c & ~allowed).any():
                            covers.append((3, (not sense_a) + (not sense_b) + (not sense_c), size_a + size_b + size_c,
                                           [(net_a, sense_a), (net_b, sense_b), (net_c, sense_c)]))
        if not covers:
            raise SystemExit(f"derive: no AND of up to three layout nets covers the difference of {register}")
        covers.sort()
        cover = covers[0][3]
        flag = [key for key in free]
        if len(flag) != 1:
            raise SystemExit(f"derive: {register} depends on {len(flag)} added registers, one is handled")
        flag_port = state_net(("state", flag[0][1], "QN"))
        old_port = input_port(old, True)
        cover_ports = " & ".join(input_port(net, sense) for net, sense in cover)
        wire = f"w{len(statements)}"
        statements.append(f"  assign {wire} = {old_port} | (~{flag_port} & {cover_ports}); // {register} old data or the new case")
        outputs[port_name(layout_registers[register] + "/D")] = (layout_registers[register] + "/D", wire)
        notes.append({"register": register, "old": old,
                      "cover": " & ".join(("" if sense else "~") + net for net, sense in cover),
                      "leaves_enumerated": len(enumerated), "candidates": len(candidates), "covers": len(covers)})

    with open(args.module, "w") as file:
        ports = sorted(inputs) + sorted(outputs)
        file.write("module fprs_metal_change (\n  " + ",\n  ".join(ports) + "\n);\n")
        for port in sorted(inputs):
            file.write(f"  input {port};\n")
        for port in sorted(outputs):
            file.write(f"  output {port};\n")
        for index in range(len(statements)):
            file.write(f"  wire w{index};\n")
        for statement in statements:
            file.write(statement + "\n")
        for port, (_, wire) in sorted(outputs.items()):
            file.write(f"  assign {port} = {wire};\n")
        file.write("endmodule\n")
    with open(args.ports, "w") as file:
        file.write("port\tdirection\tnet\n")
        for port, net in sorted(inputs.items()):
            file.write(f"{port}\tinput\t{net}\n")
        for port, (pin, _) in sorted(outputs.items()):
            file.write(f"{port}\toutput\t{pin}\n")
    summary = {"changed_registers": changed, "added_registers": args.added, "nets_reused": matched,
               "inputs": len(inputs), "patched_cells": len(statements), "gated": notes}
    with open(args.summary, "w") as file:
        json.dump(summary, file, indent=1)
    print(f"derive: {len(changed)} changed and {len(args.added)} added registers, {len(inputs)} layout nets "
          f"taken, {len(statements)} patched cells to map")
    for net, candidate in matched:
        print(f"derive: reused {candidate} for {net}")
    for note in notes:
        print(f"derive: {note['register']} keeps {note['old']} with {note['cover']} for the new case, "
              f"over {note['leaves_enumerated']} leaves enumerated")


if __name__ == "__main__":
    sys.exit(main())
