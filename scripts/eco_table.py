#!/usr/bin/env python3
"""Lists the cells that an ECO added to a DEF, binned by place, as a picture table."""
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    found = {}
    units = 1000
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y, orientation = match.groups()
                found[name] = (cell, int(x) / units, int(y) / units, orientation)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--bin", type=float, default=40.0, help="um")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    added = {name: place for name, place in final.items()
             if name not in start and not place[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    if not added:
        print(f"FAIL eco table: no cell of {arguments.final} is new")
        return 1
    with open(arguments.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["group", "instance", "cell", "kind", "x_um", "y_um", "orientation"])
        for name, (cell, x, y, orientation) in sorted(added.items()):
            group = f"b{int(x // arguments.bin)}_{int(y // arguments.bin)}"
            writer.writerow([group, name, cell, "eco", f"{x:.3f}", f"{y:.3f}", orientation])
    print(f"Eco table: {len(added)} new cells in {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
