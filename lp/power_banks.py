#!/usr/bin/env python3
import argparse
import bisect
import collections
import functools
import gzip
import itertools
import json
import math
import re
import statistics
import sys

VOLTS = 0.7
CLOCK_HZ = 1 / 1.111e-9
GATE_CELL = "ICGx2_ASAP7_75t_L"

BANKS = [
    ("station tags and destinations", r"u_station\.(tag_q|dst_q)"),
    ("station timers and producers", r"u_station\.(timer_q|producer_q)"),
    ("age matrix", r"u_select\.g_row"),
    ("payload and operand words", r"u_bypass\.(add|mul)_(pay|opnd)[12]_q"),
    ("history words", r"u_bypass\.(add|mul)_hist[123]_q"),
    ("result and load input words", r"u_bypass\.((add|mul)_res|ld_data|(add|mul)_res_tag|ld_tag)_q"),
    ("counters", r"u_regs\.counter_q"),
    ("station state and flags", r"u_station\."),
    ("dispatch and capture words", r"u_(dispatch|capture)\."),
    ("other registers", r""),
]

# after the RTL change, a history word loads only when the word it takes is valid
HISTORY_VALIDS = {
    "add_hist1_q": "u_bypass.add_res_valid_q",
    "add_hist2_q": "u_bypass.add_hist_valid_q[1]",
    "add_hist3_q": "u_bypass.add_hist_valid_q[2]",
    "mul_hist1_q": "u_bypass.mul_res_valid_q",
    "mul_hist2_q": "u_bypass.mul_hist_valid_q[1]",
    "mul_hist3_q": "u_bypass.mul_hist_valid_q[2]",
}

GROUP_SIZES = (1, 2, 4, 8, 16, 32, 64, 82, 128)
TAG_BITS = 14
WORD_BITS = {"u_station.tag_q": 7, "u_station.dst_q": 8, "u_station.timer_q": 3,
             "u_station.state_q": 2, "u_station.producer_q": 2}
CONE_DEPTH = 4


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        cells[name.lstrip("\\")] = (master, {p: net.strip() for p, net in pin.findall(body)})
    return cells


def read_power(path):
    power = {}
    if path.endswith(".json"):
        for row in json.load(open(path)):
            power[row["name"].replace("\\", "")] = (row["internal"], row["switching"], row["leakage"])
    else:
        rows = open(path).read().splitlines()
        header = rows[0].split("\t")
        for line in rows[1:]:
            row = dict(zip(header, line.split("\t")))
            power[row["instance"]] = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
    return power


def read_activity(path):
    activity = {}
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = setting.match(line)
        if match:
            name, density, duty = match.groups()
            name = name.replace("\\", "")
            instance, _, pin = name.rpartition(".")
        elif "\t" in line:
            name, density, duty = line.split("\t")
            instance, _, pin = name.replace("\\", "").rpartition("/")
        else:
            continue
        activity[(instance, pin)] = (float(density), float(duty))
    return activity


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    functions = {}
    clock_pins = {}
    sequential = set()
    gates = set()
    cell = pin = None
    for path in paths:
        for line in open_text(path):
            line = line.strip()
            if line.startswith("cell ("):
                cell = line[6:line.index(")")]
                pin = None
            elif line.startswith("pin ("):
                pin = line[5:line.index(")")]
            elif line.startswith(("ff (", "latch (")):
                sequential.add(cell)
            elif line.startswith("clock_gating_integrated_cell"):
                gates.add(cell)
            elif line.startswith("function :") and pin:
                functions[(cell, pin)] = line.split('"')[1]
            elif line.startswith("capacitance :") and pin == "CLK":
                clock_pins.setdefault(cell, float(line.split(":")[1].strip(" ;")))
    return functions, clock_pins, sequential, gates


@functools.lru_cache(maxsize=None)
def logic_of(function):
    return compile(function.replace("!", " not ").replace("*", " and ").replace("+", " or "), function, "eval")


# liberty tables of the gate, for its own internal power
def liberty_groups(text):
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text.replace("\\\n", " "))
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return items
            if tokens[position] == ":":
                items.append((token, tokens[position + 1].strip('"'), None))
                position += 2
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    items.append((token, arguments, group()))
                else:
                    items.append((token, arguments, None))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return items

    return group()


def gate_tables(paths, name):
    for path in paths:
        text = open_text(path).read()
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if not depth:
                break
        return liberty_groups(text[start:end + 1])[0][2]
    sys.exit(f"power_banks: {name} is in none of the Liberty files")


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = max(0, min(len(axis) - 2, bisect.bisect_left(axis, x) - 1))
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def energy(table, slew, load):
    attributes = {key: value for key, value, _ in table}
    rows = [[float(v) for v in row.split(",")] for row in attributes["values"]]
    if "index_1" not in attributes:
        return rows[0][0]
    slews = [float(v) for v in attributes["index_1"][0].split(",")]
    if "index_2" in attributes:
        loads = [float(v) for v in attributes["index_2"][0].split(",")]
        return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)
    return interpolate(slews, rows[0], slew)


def probability(condition, duty):
    names = sorted(set(re.findall(r"[A-Z]+", condition)))
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(expression, {}, state):
            total += math.prod(duty[n] if v else 1 - duty[n] for n, v in state.items())
    return total


def gate_internal_w(groups, enable, enable_toggles, slew_ps, load_ff):
    duty = {"CLK": 0.5, "ENA": enable, "SE": 0.0, "GCLK": enable / 2}
    toggles = {"CLK": 2 * CLOCK_HZ, "ENA": enable_toggles, "SE": 0.0, "GCLK": 2 * CLOCK_HZ * enable}
    total = 0.0
    for kind, arguments, items in groups:
        if kind != "pin":
            continue
        for entry, _, power in items:
            if entry != "internal_power":
                continue
            attributes = {key: value for key, value, sub in power if sub is None}
            tables = {key: sub for key, _, sub in power if sub is not None}
            average = (energy(tables["rise_power"], slew_ps, load_ff) + energy(tables["fall_power"], slew_ps, load_ff)) / 2
            share = probability(attributes["when"], duty) if "when" in attributes else 1.0
            total += average * 1e-15 * toggles[arguments[0]] * share
    return total


# the clock network, from the clock port through buffers, inverters and gates
def clock_network(cells, functions, gates, root):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if (master, pin) not in functions:
                loads[net].append((name, pin))
    tree, gate_of = set(), {}
    nets = [(root, None)]
    while nets:
        net, gate = nets.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            outputs = [p for p in pins if (master, p) in functions]
            if master in gates and pin == "CLK":
                tree.add(name)
                nets.append((pins["GCLK"], name))
            elif len(pins) == 2 and outputs and functions[(master, outputs[0])].strip("!() ") == pin:
                tree.add(name)
                nets.append((pins[outputs[0]], gate))
            else:
                gate_of[name] = gate
    return tree, gate_of


def bank_of(register):
    base = re.sub(r"\[\d+\]", "", register.split("$")[0])
    for bank, pattern in BANKS:
        if re.match(pattern, base):
            return bank


def main():
    parser = argparse.ArgumentParser(description="register power by bank, with the enables and the saving of clock gates")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="per-instance power, as TSV or as the layout tool's JSON")
    parser.add_argument("--activity", required=True, help="static probability and toggles of every pin")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of the cells")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="power added to each SRAM")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0, help="slew at the gates' clock pins")
    parser.add_argument("--run", required=True, help="run name for the first line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--groups", help="saving by group size, for each bank")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    functions, clock_pins, sequential, gates = read_liberty(args.liberty)
    gate_groups = gate_tables(args.liberty, GATE_CELL)

    def duty(instance, pin):
        return activity.get((instance, pin), (0.0, 0.0))[1]

    def toggles(instance, pin):
        return activity.get((instance, pin), (0.0, 0.0))[0]

    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if (master, pin) in functions:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    tree, gate_of = clock_network(cells, functions, gates, args.clock)
    registers = sorted(n for n, (m, _) in cells.items() if m in sequential and m not in gates)
    macros = sorted(n for n, (m, _) in cells.items() if not any((m, p) in functions for p in cells[n][1])
                    and m not in sequential and m not in gates and sum(power.get(n, (0, 0, 0))) > 0)

    net_duty = {}
    for (instance, pin), (_, high) in activity.items():
        if instance in cells and pin in cells[instance][1]:
            net_duty.setdefault(cells[instance][1][pin], high)

    # hold condition of each register, from the logic cone in front of D. Each
    # net of the cone follows the stored value, its inverse or a constant, with
    # a probability each, and side inputs are taken as independent. The register
    # holds in the share of cycles in which D follows the stored value (QN is
    # its inverse).
    feedback = {}
    hold = {}
    for register in registers:
        master, pins = cells[register]
        if "QN" not in pins or pins.get("D") not in drivers:
            continue
        stored = pins["QN"]
        cone = set()

        def source(net):
            inverted = False
            while net != stored and net in drivers:
                gate = drivers[net][0]
                gate_master, gate_pins = cells[gate]
                function = functions.get((gate_master, "Y"), "")
                if len(gate_pins) != 2 or function.strip("!() ") not in gate_pins or gate_master in sequential:
                    break
                inverted ^= function.startswith("!")
                net = gate_pins[function.strip("!() ")]
            return net, inverted

        def flip(states, inverted):
            if not inverted:
                return states
            return {(1 - low, 1 - high): chance for (low, high), chance in states.items()}

        @functools.lru_cache(maxsize=None)
        def states_of(net, depth):
            root, inverted = source(net)
            if root == stored:
                return flip({(1, 0): 1.0}, inverted)
            gate = drivers.get(root, (None, None))[0]
            gate_master = cells[gate][0] if gate else None
            if depth and gate and gate_master not in sequential and (gate_master, "Y") in functions:
                inputs = {p: n for p, n in cells[gate][1].items() if p != "Y"}
                nets = sorted(set(inputs.values()))
                below = {n: states_of(n, depth - 1) for n in nets}
                if any(set(states) - {(0, 0), (1, 1)} for states in below.values()):
                    cone.add(gate)
                    logic = logic_of(functions[(gate_master, "Y")])
                    result = collections.defaultdict(float)
                    for choice in itertools.product(*(below[n].items() for n in nets)):
                        chance = math.prod(c for _, c in choice)
                        if not chance:
                            continue
                        value = dict(zip(nets, (pair for pair, _ in choice)))
                        output = tuple(int(bool(eval(logic, {}, {p: value[n][side] for p, n in inputs.items()})))
                                       for side in (0, 1))
                        result[output] += chance
                    return flip(dict(result), inverted)
            high = net_duty.get(root, 0.0)
            return flip({(1, 1): high, (0, 0): 1 - high}, inverted)

        chance = states_of(pins["D"], CONE_DEPTH).get((0, 1), 0.0)
        if not cone or chance == 0.0:
            continue
        hold[register] = chance
        feedback[register] = [c for c in cone if len(loads[cells[c][1]["Y"]]) == 1]

    # share of cycles in which each register takes a clock
    load_share = {}
    for register in registers:
        if gate_of.get(register):
            load_share[register] = duty(gate_of[register], "ENA")
        else:
            load_share[register] = 1 - hold.get(register, 0.0)

    # power of a register's clock alone, from registers whose data never moves
    idle = collections.defaultdict(list)
    for register in registers:
        master, pins = cells[register]
        if toggles(register, "QN") < 1e6 and toggles(register, "D") < 1e6 and gate_of.get(register) is None:
            idle[master].append(power[register][0])
    every_idle = [value for values in idle.values() for value in values]
    clock_internal = {m: statistics.median(v) for m, v in idle.items()}
    fallback_internal = statistics.median(every_idle) if every_idle else 0.0

    def feedback_power(register):
        return sum(sum(power.get(c, (0, 0, 0))) for c in feedback.get(register, ()))

    gate_pin_w = clock_pins[GATE_CELL] * 1e-15 * VOLTS ** 2 * CLOCK_HZ

    def stop_w(register):
        master = cells[register][0]
        return clock_internal.get(master, fallback_internal) + clock_pins.get(master, 0.0) * 1e-15 * VOLTS ** 2 * CLOCK_HZ

    def gate_w(share, enable_toggles, size):
        return gate_internal_w(gate_groups, share, enable_toggles, args.clock_slew_ps, size * 0.5) + gate_pin_w

    def group_saving(members, share, enable_toggles):
        kept = sum(stop_w(r) * (1 - share) + feedback_power(r) for r in members)
        return kept - gate_w(share, enable_toggles, len(members))

    # history words are costed with the valid bit that will be their enable
    prospective = {}
    for register in registers:
        word = re.sub(r"\[\d+\]", "", register.split("$")[0]).split(".")[-1]
        if word in HISTORY_VALIDS and not gate_of.get(register):
            valid = next(r for r in registers if r.startswith(HISTORY_VALIDS[word] + "$"))
            prospective[register] = (1 - duty(valid, "QN"), toggles(valid, "QN"))

    banks = collections.OrderedDict((bank, []) for bank, _ in BANKS)
    for register in registers:
        banks[bank_of(register)].append(register)

    def bit_order(register):
        base = register.split("$")[0]
        return re.sub(r"\[\d+\]", "", base), [int(i) for i in re.findall(r"\[(\d+)\]", base)]

    # a bit of the age matrix needs a clock when either of its two entries is allocated
    allocation = {}
    for register in banks["station tags and destinations"]:
        found = re.match(r"u_station\.tag_q\[(\d+)\]", register)
        if found and int(found.group(1)) % TAG_BITS == 0:
            allocation[int(found.group(1)) // TAG_BITS] = load_share[register]

    def share_of(register):
        return prospective.get(register, (load_share[register],))[0]

    # a word's bits share one enable, and a group of several words opens in any
    # cycle that one of them loads
    def word_of(register):
        base, indices = bit_order(register)
        if base in WORD_BITS:
            return base, indices[0] // WORD_BITS[base]
        if base.startswith("u_select."):
            return base, tuple(indices)
        if len(indices) > 1:
            return base, tuple(indices[:-1])
        if base.startswith("u_station."):
            return base, tuple(indices)
        return (base,)

    def group_share(group):
        words = collections.defaultdict(float)
        for register in group:
            words[word_of(register)] = max(words[word_of(register)], share_of(register))
        return 1 - math.prod(1 - share for share in words.values())

    def groups_of(bank, members, size):
        if size == "word":
            shared = collections.defaultdict(list)
            for register in members:
                shared[word_of(register)].append(register)
            for group in shared.values():
                yield group, group_share(group)
            return
        if bank == "age matrix":
            blocks = collections.defaultdict(list)
            for register in members:
                row, column = bit_order(register)[1][:2]
                blocks[(row, column // size)].append((register, column))
            for (row, _), group in blocks.items():
                share = min(1.0, allocation.get(row, 0.0) + sum(allocation.get(c, 0.0) for _, c in group))
                yield [r for r, _ in group], share
            return
        ordered = sorted(members, key=bit_order)
        for start in range(0, len(ordered), size):
            group = ordered[start:start + size]
            yield group, group_share(group)

    # a gate belongs to the bank of most of its registers
    gate_bank = {}
    for gate in {g for g in gate_of.values() if g}:
        behind = collections.Counter(bank_of(r) for r in registers if gate_of.get(r) == gate)
        gate_bank[gate] = behind.most_common(1)[0][0]

    rows = []
    group_rows = []
    for bank, members in banks.items():
        if not members:
            continue
        internal = sum(power[r][0] for r in members)
        switching = sum(power[r][1] for r in members)
        leakage = sum(power[r][2] for r in members)
        feedback_w = sum(feedback_power(r) for r in members)
        bank_gates = sorted(g for g, b in gate_bank.items() if b == bank)
        gates_w = sum(sum(power.get(g, (0, 0, 0))) for g in bank_gates)
        share = sum(load_share[r] for r in members) / len(members)
        note = ""
        if any(r in prospective for r in members):
            note = f"loads in {share:.2f} of cycles as built, costed on its valid bit"
            share = sum(prospective[r][0] for r in members) / len(members)

        best = (0.0, 0, 0)
        free = [r for r in members if not gate_of.get(r)]
        if free:
            for size in ("word",) + GROUP_SIZES:
                if size != "word" and size > len(free):
                    break
                gain = 0.0
                count = 0
                shares = []
                for group, share_open in groups_of(bank, free, size):
                    gain += group_saving(group, share_open, 2 * CLOCK_HZ * share_open * (1 - share_open))
                    count += 1
                    shares.append(share_open)
                if not count:
                    continue
                if size == "word":
                    size = f"word of {len(free) / count:.0f}"
                group_rows.append((bank, size, statistics.mean(shares), count, gain))
                if gain > best[0]:
                    best = (gain, size, count)

        stop = statistics.mean(stop_w(r) for r in members)
        per_register = (1 - share) * stop + feedback_w / len(members)
        breakeven = gate_w(share, 2 * CLOCK_HZ * share * (1 - share), 8) / per_register if per_register > 0 else math.inf
        # synthesis names a register with a load enable _DFFE_, and one whose hold is not found
        # within the cone's depth is counted as loading in every cycle
        unresolved = sum(1 for r in members if "_DFFE_" in r and r not in hold and not gate_of.get(r))
        rows.append([bank, len(members), unresolved, sum(1 for r in members if gate_of.get(r)), len(bank_gates),
                     internal, switching, leakage, internal + switching + leakage, feedback_w, gates_w,
                     share, breakeven, best[1] or "", best[2] or "", best[0], note])

    def instance_sum(names):
        return [sum(power.get(n, (0, 0, 0))[i] for n in names) for i in range(3)]

    feedback_gates = {c for chain in feedback.values() for c in chain}
    clock_cells = [n for n in tree if cells[n][0] not in gates]
    unattributed_gates = [n for n in tree if cells[n][0] in gates and not any(gate_of.get(r) == n for r in registers)]
    combinational = [n for n, (m, pins) in cells.items() if n not in tree and n not in feedback_gates
                     and m not in sequential and any((m, p) in functions for p in pins)]
    for label, names in (("clock tree", clock_cells), ("clock gates without registers", unattributed_gates),
                         ("combinational logic", combinational)):
        internal, switching, leakage = instance_sum(names)
        rows.append([label, len(names), "", "", "", internal, switching, leakage, internal + switching + leakage,
                     "", "", "", "", "", "", "", ""])
    internal, switching, leakage = instance_sum(macros)
    fixed = args.macro_mw * 1e-3 * len(macros)
    rows.append(["SRAMs", len(macros), "", "", "", internal, switching, leakage, internal + switching + leakage + fixed,
                 "", "", "", "", "", "", "", f"{args.macro_mw} mW each added to the Liberty figure"])

    register_total = sum(r[8] + r[9] + r[10] for r in rows if isinstance(r[2], int))
    total = register_total + sum(r[8] for r in rows if not isinstance(r[2], int))

    header = ["bank", "registers", "enable_unresolved", "gated", "gates", "internal_mw", "switching_mw", "leakage_mw", "power_mw",
              "feedback_mw", "gate_mw", "load_share", "breakeven_registers", "best_group", "best_gates",
              "saving_mw", "note"]

    def cell_text(value, column):
        if value == "" or isinstance(value, (str, int)):
            return str(value)
        if column == "load_share":
            return f"{value:.3f}"
        if column == "breakeven_registers":
            return f"{value:.1f}" if value < 1e3 else "never"
        return f"{value * 1e3:.3f}"

    with open(args.output, "w") as out:
        out.write(f"# generated by lp/power_banks.py from run {args.run}; total {total * 1e3:.3f} mW\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(cell_text(v, c) for v, c in zip(row, header)) + "\n")
    if args.groups:
        with open(args.groups, "w") as out:
            out.write(f"# generated by lp/power_banks.py from run {args.run}\n")
            out.write("bank\tregisters_per_gate\tload_share\tgates\tsaving_mw\n")
            for bank, size, share, groups, gain in group_rows:
                out.write(f"{bank}\t{size}\t{share:.3f}\t{groups}\t{gain * 1e3:.3f}\n")
    print(f"power_banks: {len(registers)} registers, {len(feedback)} feedback gates, total {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
