#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO fprs\b(.*?)^END fprs\b", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"FAIL abstract: no MACRO fprs in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    shapes = {}
    section = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin " + words[1]
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "END" and section and len(words) > 1 and section == "pin " + words[1]:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            rect = tuple(round(float(value), 3) for value in words[1:5])
            shapes.setdefault((section, layer), set()).add(rect)
    return (size.groups() if size else None), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("grade")
    args = parser.parse_args()

    released_size, released = read_abstract(args.released)
    grade_size, grade = read_abstract(args.grade)
    misses = 0
    if released_size != grade_size:
        print(f"FAIL abstract size: {grade_size} against {released_size}")
        misses += 1

    for key in sorted(set(released) | set(grade)):
        section, layer = key
        lost = released.get(key, set()) - grade.get(key, set())
        added = grade.get(key, set()) - released.get(key, set())
        for rect in sorted(lost):
            print(f"FAIL abstract {section} {layer}: released shape {rect} is missing")
        for rect in sorted(added):
            print(f"FAIL abstract {section} {layer}: shape {rect} is not in the released abstract")
        misses += len(lost) + len(added)

    counts = {}
    for (section, layer), rects in grade.items():
        kind = "supply" if section in ("pin VDD", "pin VSS") else "signal" if section.startswith("pin") else "obstruction"
        counts[kind] = counts.get(kind, 0) + len(rects)
    summary = ", ".join(f"{counts.get(kind, 0)} {kind} shapes" for kind in ("supply", "obstruction", "signal"))
    if misses:
        print(f"FAIL abstract: {misses} shapes differ from {args.released}")
        return 1
    if not counts.get("supply") or not counts.get("obstruction"):
        print(f"FAIL abstract: no supply or obstruction shapes read, {summary}")
        return 1
    print(f"pass abstract: size and {summary} equal to {args.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
