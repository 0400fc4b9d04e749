#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

FUNCTIONS = {
    "inv": r"INVx",
    "buf": r"BUFx",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "aoi21": r"AOI21x",
    "oai21": r"OAI21x",
    "aoi22": r"AOI22x",
    "oai22": r"OAI22x",
    "xor2": r"XOR2x",
    "select": r"AO22x",
    "flop": r"SDFHx",
}

# Used where the level has no cell of a function
FALLBACK = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "select": "AO22x1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
}

TIE_CELL = "TIELOx1_ASAP7_75t_R"
INPUT_COUNTS = {"inv": 1, "buf": 1, "nand2": 2, "nor2": 2, "aoi21": 3, "oai21": 3, "aoi22": 4, "oai22": 4,
                "xor2": 2, "select": 4, "flop": 4}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1).replace("(", "").replace(")", "").split()]
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    return units, die, rows, components


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class FreeSpace:
    # Free row length in bins of one micron a row. Fill cells count as free,
    # since the stage removes them.
    def __init__(self, rows, units, components, sizes):
        self.height = (sorted({y for _, y, _, _ in rows})[1] - sorted({y for _, y, _, _ in rows})[0]) / units
        self.free = {}
        self.rows = sorted({round(y / units, 3) for _, y, _, _ in rows})
        for x, y, count, step in rows:
            self._add(round(y / units, 3), x / units, x / units + count * step / units, 1)
        for name, master, x, y, orient in components:
            if re.match(r"(FILLER|DECAP)", master):
                continue
            if master not in sizes:
                sys.exit(f"FAIL spare plan: no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for row_y in self.rows:
                if y - 1e-6 <= row_y < y + height - 1e-6:
                    self._add(row_y, x, x + width, -1)

    def _add(self, row_y, left, right, sign):
        for index in range(int(math.floor(left)), int(math.ceil(right))):
            overlap = min(right, index + 1) - max(left, index)
            if overlap > 0:
                key = (row_y, index)
                self.free[key] = self.free.get(key, 0.0) + sign * overlap

    def around(self, x, y, half):
        total = 0.0
        for row_y in self.rows:
            if y - half <= row_y < y + half:
                for index in range(int(math.floor(x - half)), int(math.ceil(x + half))):
                    total += max(0.0, self.free.get((row_y, index), 0.0))
        return total


def choose_cells(components):
    counts = Counter(component[1] for component in components)
    choice = {}
    for function, pattern in FUNCTIONS.items():
        used = {master: count for master, count in counts.items() if re.match(pattern, master)}
        if used:
            choice[function] = sorted(used.items(), key=lambda item: (-item[1], item[0]))[0]
        elif function not in FALLBACK:
            sys.exit(f"FAIL spare plan: the level has no {function} cell to copy")
        else:
            choice[function] = (FALLBACK[function], 0)
    return choice


def grid_groups(core, columns, rows):
    x0, y0, x1, y1 = core
    pitch_x = (x1 - x0) / columns
    pitch_y = (y1 - y0) / rows
    groups = [(x0 + (i + 0.5) * pitch_x, y0 + (j + 0.5) * pitch_y) for j in range(rows) for i in range(columns)]
    worst = math.hypot(pitch_x / 2, pitch_y / 2)
    return groups, worst


def cover_groups(points, radius, roomy):
    # Greedy cover: each group sits on the register that brings the most
    # registers not yet within the radius; ties go to the lower, then the
    # western one, so the result repeats.
    cell = radius
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // cell), int(y // cell)), []).append(index)

    def near(index):
        x, y = points[index]
        bx, by = int(x // cell), int(y // cell)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((bx + dx, by + dy), []):
                    ox, oy = points[other]
                    if math.hypot(ox - x, oy - y) <= radius:
                        found.append(other)
        return found

    neighbours = [set(near(index)) for index in range(len(points))]
    uncovered = set(range(len(points)))
    groups = []
    while uncovered:
        best = max((index for index in range(len(points)) if roomy[index]), key=lambda index: (len(neighbours[index] & uncovered),
                                                           -points[index][1], -points[index][0]))
        if not neighbours[best] & uncovered:
            sys.exit(f"FAIL spare plan: {len(uncovered)} registers have no room for a group within {radius} um")
        groups.append(best)
        uncovered -= neighbours[best]

    # A group whose registers all lie within the radius of later ones is
    # dropped, the earliest first.
    for chosen in list(groups):
        others = set().union(*(neighbours[index] for index in groups if index != chosen))
        if neighbours[chosen] <= others:
            groups.remove(chosen)
    groups = [points[index] for index in groups]
    worst = max(min(math.hypot(x - gx, y - gy) for gx, gy in groups) for x, y in points)
    return groups, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mix", required=True, help="function:count,... for one group")
    parser.add_argument("--tie-loads", type=int, required=True, help="most inputs on one tie cell")
    parser.add_argument("--grid", help="COLUMNSxROWS of a grid of groups over the core")
    parser.add_argument("--cover", type=float, help="radius in um within which every register has a group")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts")
    parser.add_argument("--room", type=float, required=True,
                        help="free row length that a group needs within 3 um of its centre, in group widths")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    if (args.grid is None) == (args.cover is None):
        sys.exit("FAIL spare plan: give --grid or --cover")

    units, die, rows, components = read_def(args.def_file)
    logic = [c for c in components if not re.match(r"(FILLER|TAPCELL|DECAP)", c[1]) and "ASAP7" in c[1]]
    if not logic:
        sys.exit("FAIL spare plan: no cells in " + args.def_file)
    if any(component[0].startswith("spare") for component in components):
        sys.exit("FAIL spare plan: the start already holds spare cells")

    mix = []
    for item in args.mix.split(","):
        function, count = item.split(":")
        if function not in FUNCTIONS:
            sys.exit("FAIL spare plan: unknown function " + function)
        mix.append((function, int(count)))
    choice = choose_cells(logic)
    inputs = sum(INPUT_COUNTS[function] * count for function, count in mix)
    ties = math.ceil(inputs / args.tie_loads)

    sizes = read_sizes(args.lef)
    free = FreeSpace(rows, units, components, sizes)
    group_width = sum(sizes[choice[function][0]][0] * count for function, count in mix) + ties * sizes[TIE_CELL][0]
    room = args.room * group_width
    half = 3.0

    if args.grid is not None:
        left = min(x for x, _, _, _ in rows) / units
        bottom = min(y for _, y, _, _ in rows) / units
        right = max(x + count * step for x, _, count, step in rows) / units
        top = max(y for _, y, _, _ in rows) / units + free.height
        columns, grid_rows = (int(count) for count in args.grid.split("x"))
        grid, worst = grid_groups((left, bottom, right, top), columns, grid_rows)

        # Each grid point moves to the nearest point, on a 0.27 um lattice
        # within 4 um, with room for its group.
        groups = []
        moved = 0.0
        for x, y in grid:
            steps = [(dx * 0.27, dy * 0.27) for dx in range(-15, 16) for dy in range(-15, 16)]
            steps = sorted((step for step in steps if math.hypot(*step) <= 4.0), key=lambda step: (math.hypot(*step), step))
            place = next(((x + dx, y + dy) for dx, dy in steps if free.around(x + dx, y + dy, half) >= room), None)
            if place is None:
                sys.exit(f"FAIL spare plan: no room for a group within 4 um of ({x:.2f}, {y:.2f})")
            moved = max(moved, math.hypot(place[0] - x, place[1] - y))
            groups.append(place)
        samples = [(left + i * 0.25, bottom + j * 0.25) for i in range(int((right - left) / 0.25) + 1)
                   for j in range(int((top - bottom) / 0.25) + 1)]
        worst = max(min(math.hypot(x - gx, y - gy) for gx, gy in groups) for x, y in samples)
        rule = f"grid over the core {right - left:.3f} x {top - bottom:.3f} um, {columns} by {grid_rows} groups at " \
               f"{(right - left) / columns:.2f} x {(top - bottom) / grid_rows:.2f} um, " \
               f"points moved up to {moved:.2f} um to find room"
        distance = f"every point of the core within {worst:.2f} um of a group"
    else:
        registers = [(x, y) for _, master, x, y, _ in logic if re.match(r"(SDF|DFF)", master)]
        roomy = [free.around(x, y, half) >= room for x, y in registers]
        groups, worst = cover_groups(registers, args.cover, roomy)
        rule = f"cover of {len(registers)} registers at a radius of {args.cover} um, " \
               f"centred on the {sum(roomy)} registers with room for a group"
        distance = f"every register within {worst:.2f} um of a group"
    print(f"Spares: a group is {group_width:.2f} um of row and needs {room:.2f} um free within {half} um of its centre")

    per_group = sum(count for _, count in mix) + ties
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/spare_plan.py from {args.def_file}\n")
        out.write("set spare_groups {\n")
        for index, (x, y) in enumerate(groups):
            out.write(f"  {{g{index:02d} {x:.3f} {y:.3f}}}\n")
        out.write("}\nset spare_cells {\n")
        for index in range(len(groups)):
            for function, count in mix:
                for number in range(count):
                    out.write(f"  {{spare_g{index:02d}_{function}_{number} {choice[function][0]} g{index:02d}}}\n")
        out.write("}\nset spare_ties {\n")
        for index in range(len(groups)):
            for number in range(ties):
                out.write(f"  {{sparetie_g{index:02d}_{number} {TIE_CELL} g{index:02d}}}\n")
        out.write(f"}}\nset spare_tie_loads {args.tie_loads}\n")

    print(f"Spares: {rule}")
    print(f"Spares: {len(groups)} groups, {per_group} cells each ({per_group - ties} spares, {ties} tie cells "
          f"for {inputs} inputs), {len(groups) * per_group} cells, {distance}")
    for function, count in mix:
        master, used = choice[function]
        print(f"Spares: {function:7s} {count} x {master} (the level uses it {used} times)")


if __name__ == "__main__":
    main()
