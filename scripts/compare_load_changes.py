#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

REGISTER = re.compile(r"^\s*(?:DFF|SDF)\w*\s+\\?([^\s$]+)\S*\s*\(", re.M)


def read_list(path):
    listed, added = {}, {}
    if path is None:
        return listed, added
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if number == 1 and fields[0] == "register":
            continue
        if len(fields) != 4 or not fields[3]:
            sys.exit(f"FAIL lp release diff: {path} line {number} is not register, bits, change and reason")
        name, bits, change, reason = fields
        if not bits.isdigit() or change not in ("load", "added"):
            sys.exit(f"FAIL lp release diff: {path} line {number} has bits {bits} and change {change}")
        (listed if change == "load" else added)[name] = int(bits)
    return listed, added


def belongs(register, name):
    return register == name or register.startswith(name + "[")


def main():
    parser = argparse.ArgumentParser(description="registers that differ from release 1.2 against the listed load changes")
    parser.add_argument("--changed", required=True, help="registers that the diff found different, one a line")
    parser.add_argument("--list", help="the listed load changes; none where the derivative has no patch of its own")
    parser.add_argument("--netlist", required=True, help="the derivative's synthesized netlist")
    parser.add_argument("--release", required=True, help="release 1.2's synthesized netlist")
    args = parser.parse_args()

    changed = set(pathlib.Path(args.changed).read_text().split())
    listed, added = read_list(args.list)
    registers = set(REGISTER.findall(pathlib.Path(args.netlist).read_text()))
    released = set(REGISTER.findall(pathlib.Path(args.release).read_text()))

    unlisted = {}
    for register in changed:
        if not any(belongs(register, name) for name in listed):
            word = re.sub(r"(\[\d+\])+$", "", register)
            unlisted.setdefault(word, []).append(register)
    failures = []
    for word, bits in sorted(unlisted.items()):
        failures.append(f"{word} differs from release 1.2 in {len(bits)} {'bit' if len(bits) == 1 else 'bits'} and is not listed")

    # every bit of a listed word must be found, so that a word that is changed in part shows
    for name in sorted(listed):
        bits = {register for register in registers if belongs(register, name)}
        found = {register for register in changed if belongs(register, name)}
        if not bits:
            failures.append(f"{name} is listed and is not a register of the netlist")
        elif len(bits) != listed[name]:
            failures.append(f"{name} is listed with {listed[name]} bits and has {len(bits)}")
        elif found != bits:
            failures.append(f"{name} is listed and {len(bits) - len(found)} of its {len(bits)} bits equal release 1.2's")

    # an added register is the derivative's alone
    for name in sorted(added):
        if name not in registers:
            failures.append(f"{name} is listed as added and is not a register of the netlist")
        elif name in released:
            failures.append(f"{name} is listed as added and is a register of release 1.2")
    for register in sorted(registers - released - set(added)):
        failures.append(f"{register} is not in release 1.2 and is not listed as added")

    for failure in failures:
        print(f"FAIL lp release diff: {failure}")
    if failures:
        return 1
    if not changed:
        print(f"pass lp release diff: all {len(registers)} registers equal release 1.2's, clock gates taken as enables")
        return 0
    words = "word" if len(listed) == 1 else "words"
    print(f"pass lp release diff: {len(changed)} registers of the {len(listed)} listed {words} differ from release 1.2, "
          f"{len(added)} listed registers are the derivative's alone, "
          f"and the other {len(registers) - len(changed) - len(added)} equal it, clock gates taken as enables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
