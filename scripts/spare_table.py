#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

# Input pins of each spare function, which must all sit on tie nets
INPUT_COUNTS = {"inv": 1, "buf": 1, "nand2": 2, "nor2": 2, "aoi21": 3, "oai21": 3, "aoi22": 4, "oai22": 4,
                "xor2": 2, "select": 4, "flop": 4}


def check_wiring(text, names, tie_loads):
    # Every pin of a spare that is on a net must be on a tie net of its own
    # group, so that the open outputs and the tied inputs show by count
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        return ["no nets section"]
    pins = defaultdict(list)
    faults = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        net, body = match.groups()
        body = body.split("+", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", body)
        ties = [inst for inst, _ in connections if inst.startswith("sparetie_")]
        loads = [(inst, pin) for inst, pin in connections if not inst.startswith("sparetie_")]
        if ties:
            group = re.match(r"sparetie_(g\d+)_", ties[0]).group(1)
            if len(ties) != 1 or net != ties[0] + "_low":
                faults.append(f"tie net {net} has drivers {ties}")
            if len(loads) > tie_loads:
                faults.append(f"tie net {net} has {len(loads)} loads, more than {tie_loads}")
            for inst, pin in loads:
                if not inst.startswith(f"spare_{group}_"):
                    faults.append(f"tie net {net} reaches {inst}/{pin} outside its group")
        for inst, pin in connections:
            if inst.startswith("spare_"):
                pins[inst].append((net, pin))
    for name in names:
        group, function = re.match(r"spare_(g\d+)_([a-z0-9]+)_\d+$", name).groups()
        on_ties = [pin for net, pin in pins[name] if net.startswith(f"sparetie_{group}_")]
        others = [f"{pin} on {net}" for net, pin in pins[name] if not net.startswith(f"sparetie_{group}_")]
        if others:
            faults.append(f"{name} has {', '.join(others)}")
        if len(on_ties) != INPUT_COUNTS[function]:
            faults.append(f"{name} has {len(on_ties)} tied pins, its function has {INPUT_COUNTS[function]} inputs")
    return faults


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

    tie_loads = int(re.search(r"^set spare_tie_loads (\d+)", plan, re.M).group(1))
    faults = check_wiring(text, [row[1] for row in rows if row[3] == "spare"], tie_loads)
    if faults:
        sys.exit(f"FAIL spare table: {len(faults)} wiring faults, such as {faults[0]}")

    groups = {row[0] for row in rows}
    if not planned_cells or len(groups) != planned_groups or len(rows) != planned_cells:
        sys.exit(f"FAIL spare table: {len(rows)} cells in {len(groups)} groups, the plan gives {planned_cells} in {planned_groups}")

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "instance", "cell", "kind", "x_um", "y_um", "orientation"])
        for row in sorted(rows):
            writer.writerow([row[0], row[1], row[2], row[3], f"{row[4]:.3f}", f"{row[5]:.3f}", row[6]])
    print(f"Spares: {len(rows)} cells in {len(groups)} groups, written to {args.csv}")
    print(f"Spares: every spare input on a tie net of its group, at most {tie_loads} loads a tie, every output open")
    for master, count in sorted(Counter(row[2] for row in rows).items()):
        print(f"Spares: {count:4d} {master}")


if __name__ == "__main__":
    main()
