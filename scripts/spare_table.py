#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--plan", required=True, help="the groups and cells that the spare stage placed")
    args = parser.parse_args()
    plan = open(args.plan).read()
    planned_groups = len(re.findall(r"^  \{g\d+ ", plan, re.M))
    planned_cells = len(re.findall(r"^  \{spare(?:tie)?_g\d+_\S+ ", plan, re.M))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL spare table: no components in {args.def_file}")
    rows = []
    for match in re.finditer(r"^\s*- (spare(?:tie)?_g(\d+)_\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                             section.group(1), re.M):
        name, group, master, _, x, y, orient = match.groups()
        kind = "tie" if name.startswith("sparetie_") else "spare"
        rows.append((f"g{group}", name, master, kind, int(x) / units, int(y) / units, orient))
    unplaced = re.findall(r"^\s*- (spare\S*) \S+ (?!.*\+ (?:PLACED|FIXED))", section.group(1), re.M)
    if unplaced:
        sys.exit(f"FAIL spare table: {len(unplaced)} spare cells not placed, such as {unplaced[0]}")

    groups = {row[0] for row in rows}
    if not planned_cells or len(groups) != planned_groups or len(rows) != planned_cells:
        sys.exit(f"FAIL spare table: {len(rows)} cells in {len(groups)} groups, the plan gives {planned_cells} in {planned_groups}")

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "instance", "cell", "kind", "x_um", "y_um", "orientation"])
        for row in sorted(rows):
            writer.writerow([row[0], row[1], row[2], row[3], f"{row[4]:.3f}", f"{row[5]:.3f}", row[6]])
    print(f"Spares: {len(rows)} cells in {len(groups)} groups, written to {args.csv}")
    for master, count in sorted(Counter(row[2] for row in rows).items()):
        print(f"Spares: {count:4d} {master}")


if __name__ == "__main__":
    main()
