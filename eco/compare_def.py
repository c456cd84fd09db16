#!/usr/bin/env python3

import re
import sys

FILL = re.compile(r"^FILLER")

def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|BLOCKAGES)\b", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+)(.*);", stripped)
                placement = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                components[match.group(1)] = (match.group(2), placement.groups() if placement else None)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(stripped)
    routes = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        start = text.find("+ ROUTED")
        routes[name] = text[start:] if start >= 0 else ""
    return components, routes

def main():
    release_components, release_routes = read_def(sys.argv[1])
    eco_components, eco_routes = read_def(sys.argv[2])

    def logic(components):
        return {name: value for name, value in components.items() if not FILL.match(value[0])}

    release = logic(release_components)
    eco = logic(eco_components)
    added = sorted(set(eco) - set(release))
    removed = sorted(set(release) - set(eco))
    resized = sorted(name for name in set(release) & set(eco) if release[name][0] != eco[name][0])
    moved = sorted(name for name in set(release) & set(eco) if release[name][1] != eco[name][1])
    new_nets = sorted(set(eco_routes) - set(release_routes))
    gone_nets = sorted(set(release_routes) - set(eco_routes))
    rerouted = sorted(name for name in set(release_routes) & set(eco_routes)
                      if release_routes[name] != eco_routes[name])

    print(f"cells added {len(added)}")
    print(f"cells removed {len(removed)}")
    print(f"cells resized {len(resized)}")
    print(f"cells moved {len(moved)}")
    print(f"nets new {len(new_nets)}")
    print(f"nets removed {len(gone_nets)}")
    print(f"nets routed again {len(rerouted)}")
    print(f"fill cells {sum(1 for v in release_components.values() if FILL.match(v[0]))} "
          f"in the release, {sum(1 for v in eco_components.values() if FILL.match(v[0]))} in the ECO")
    for name in added:
        print(f"added\t{name}\t{eco[name][0]}")
    for name in removed:
        print(f"removed\t{name}\t{release[name][0]}")
    for name in resized:
        print(f"resized\t{name}\t{release[name][0]}\t{eco[name][0]}")
    for name in moved:
        print(f"moved\t{name}\t{release[name][1]}\t{eco[name][1]}")
    for name in rerouted:
        print(f"rerouted\t{name}")

if __name__ == "__main__":
    main()
