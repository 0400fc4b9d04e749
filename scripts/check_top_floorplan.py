#!/usr/bin/env python3

import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
MAX_CHANNEL_FILL = 0.58
TILE_COUNT = 16
SPARE_PREFIXES = ("spare_", "sparetie_")
SOUTH_PORTS = ("clk", "hclk", "rst_n", "hresetn", "scan_", "ahb_")
ORIENTATIONS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# READING
def tokens(path):
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def read_lef(paths):
    macros = {}
    for path in paths:
        words = list(tokens(path))
        index = 0
        while index < len(words):
            if words[index] == "PROPERTYDEFINITIONS":
                index += 1
                while words[index] != "PROPERTYDEFINITIONS":
                    index += 1
            elif words[index] == "MACRO":
                name = words[index + 1]
                macro = {"size": None, "class": None, "subclass": None, "pins": {}, "obs_layers": set()}
                index += 2
                pin = None
                in_obs = False
                layer = None
                while not (words[index] == "END" and words[index + 1] == name):
                    word = words[index]
                    if word == "SIZE":
                        macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                    elif word == "CLASS" and pin is None and not in_obs:
                        macro["class"] = words[index + 1]
                        if words[index + 2] != ";":
                            macro["subclass"] = words[index + 2]
                    elif word == "PIN":
                        pin = {"name": words[index + 1], "use": "SIGNAL", "shapes": []}
                        macro["pins"][pin["name"]] = pin
                    elif word == "USE" and pin is not None:
                        pin["use"] = words[index + 1]
                    elif word == "OBS":
                        in_obs = True
                    elif word == "LAYER":
                        layer = words[index + 1]
                        if in_obs:
                            macro["obs_layers"].add(layer)
                    elif word == "RECT" and pin is not None and not in_obs:
                        pin["shapes"].append((layer, *map(float, words[index + 1:index + 5])))
                    elif word == "END" and pin is not None and words[index + 1] == pin["name"]:
                        pin = None
                    elif word == "END" and in_obs and words[index + 1] == ";":
                        in_obs = False
                    index += 1
                macros[name] = macro
            index += 1
    return macros


def read_def(path):
    words = list(tokens(path))
    design = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {}, "special_layers": {},
              "net_layers": set()}
    index = 0
    section = None
    while index < len(words):
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            design["units"] = int(words[index + 3])
        elif word == "DIEAREA":
            index += 1
            while words[index] != ";":
                if words[index] == "(":
                    design["die"].append((int(words[index + 1]), int(words[index + 2])))
                    index += 3
                index += 1
        elif word == "ROW" and section is None:
            end = words.index(";", index)
            row = words[index:end]
            count_x, step_x = int(row[row.index("DO") + 1]), int(row[row.index("STEP") + 1])
            design["rows"].append((int(row[3]), int(row[4]), count_x * step_x))
            index = end
        elif word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[index + 1] != ";":
            section = word
            index = words.index(";", index)
        elif word == "END" and words[index + 1] == section:
            section = None
            index += 1
        elif word == "-" and section == "COMPONENTS":
            end = words.index(";", index)
            entry = words[index:end]
            component = {"master": entry[2], "location": None, "orient": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in entry:
                    at = entry.index(status)
                    component["location"] = (int(entry[at + 2]), int(entry[at + 3]))
                    component["orient"] = entry[at + 5]
            design["components"][entry[1]] = component
            index = end
        elif word == "-" and section == "PINS":
            end = words.index(";", index)
            entry = words[index:end]
            pin = {"layer": None, "rect": None, "location": None, "orient": "N"}
            if "LAYER" in entry:
                at = entry.index("LAYER")
                pin["layer"] = entry[at + 1]
                numbers = [int(value) for value in entry[at + 2:at + 12] if re.fullmatch(r"-?\d+", value)]
                pin["rect"] = tuple(numbers[:4])
            for status in ("PLACED", "FIXED", "COVER"):
                if status in entry:
                    at = entry.index(status)
                    pin["location"] = (int(entry[at + 2]), int(entry[at + 3]))
                    pin["orient"] = entry[at + 5]
            design["pins"][entry[1]] = pin
            index = end
        elif word == "-" and section in ("SPECIALNETS", "NETS"):
            end = words.index(";", index)
            entry = words[index:end]
            layers = {value for value in entry if value in LAYER_ORDER}
            if section == "SPECIALNETS":
                design["special_layers"].setdefault(entry[1], set()).update(layers)
            elif layers:
                design["net_layers"].update(layers)
            index = end
        index += 1
    return design


# GEOMETRY
def placed_box(component, macro, units):
    x, y = component["location"]
    width, height = (round(value * units) for value in macro["size"])
    return (x, y, x + width, y + height)


def oriented_side(side, orient):
    flip_x, flip_y = ORIENTATIONS[orient]
    if side in ("north", "south") and flip_y < 0:
        return "south" if side == "north" else "north"
    if side in ("east", "west") and flip_x < 0:
        return "east" if side == "west" else "west"
    return side


def signal_pin_side(macro):
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["shapes"]:
            gaps = {"north": height - y1, "south": y0, "west": x0, "east": width - x1}
            side = min(gaps, key=gaps.get)
            sides.add(side if gaps[side] <= 1.0 else "inside")
    return sides


def tile_place(index):
    group = index // 4
    if group < 3:
        return group, index % 4
    return 3 + index % 2, (index - 12) // 2


# CHECKS
def check(design, macros, setup_text, report):
    failures = []
    units = design["units"]

    def fail(message):
        failures.append(message)

    def um(value):
        return value / units

    # OUTLINE AND NOTCH
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    notch_x = notch_y = None
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"outline is not an L: {len(die)} vertices")
    else:
        notch_x, notch_y = xs[1], ys[1]
        if (xs[2], ys[2]) in die:
            fail("outline has its northeast corner, so the notch is not there")
        if abs(notch_x - 0.6 * width) > 0.01 * units or abs(notch_y - 0.5 * height) > 0.01 * units:
            fail(f"notch at x {um(notch_x):.3f} y {um(notch_y):.3f}, planned at 0.6 W and 0.5 H")
    report.append(f"outline {um(width):.3f} x {um(height):.3f} um, notch from x {um(notch_x or 0):.3f} "
                  f"and y {um(notch_y or 0):.3f}")

    # TILE GRID
    tiles = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_tile_(\d+)", name)
        if match:
            tiles[int(match.group(1))] = component
    if sorted(tiles) != list(range(TILE_COUNT)):
        fail(f"expected tiles u_tile_0 to u_tile_{TILE_COUNT - 1}, found {sorted(tiles)}")
        return failures
    tile_macro = macros[tiles[0]["master"]]
    boxes = {index: placed_box(component, tile_macro, units) for index, component in tiles.items()}
    column_left = {}
    row_bottom = {}
    for index, box in boxes.items():
        column, row = tile_place(index)
        column_left.setdefault(column, set()).add(box[0])
        row_bottom.setdefault(row, set()).add(box[1])
    for kind, edges in (("column", column_left), ("row", row_bottom)):
        for position, values in sorted(edges.items()):
            if len(values) != 1:
                fail(f"tiles of {kind} {position} are not aligned: {sorted(um(v) for v in values)}")
    tile_width, tile_height = (round(value * units) for value in tile_macro["size"])
    lefts = [min(column_left[column]) for column in range(5)]
    bottoms = [min(row_bottom[row]) for row in range(4)]
    column_gaps = [lefts[column + 1] - lefts[column] - tile_width for column in range(4)]
    row_gaps = [bottoms[row + 1] - bottoms[row] - tile_height for row in range(3)]
    for kind, gaps in (("column", column_gaps), ("row", row_gaps)):
        for position, gap in enumerate(gaps):
            if gap <= 0 or gap > MAX_CHANNEL_UM * units:
                fail(f"{kind} channel {position}/{position + 1} is {um(gap):.3f} um, allowed above 0 up to {MAX_CHANNEL_UM}")
    report.append("column channels " + " ".join(f"{um(gap):.3f}" for gap in column_gaps) + " um")
    report.append("row channels " + " ".join(f"{um(gap):.3f}" for gap in row_gaps) + " um")
    if notch_x is not None:
        if not lefts[2] + tile_width < notch_x < lefts[3]:
            fail(f"notch west edge {um(notch_x):.3f} is not inside the channel between columns 2 and 3")
        if not bottoms[1] + tile_height < notch_y < bottoms[2]:
            fail(f"notch south edge {um(notch_y):.3f} is not inside the channel between rows 1 and 2")
        for index, box in boxes.items():
            if box[2] > notch_x and box[3] > notch_y:
                fail(f"u_tile_{index} reaches into the notch")

    # TILE ORIENTATION AND PIN SIDES
    tile_sides = signal_pin_side(tile_macro)
    if len(tile_sides) != 1:
        fail(f"tile signal pins are not on one edge: {sorted(tile_sides)}")
    tile_side = next(iter(tile_sides))
    for index, component in sorted(tiles.items()):
        _, row = tile_place(index)
        wanted_orient = "N" if row % 2 == 0 else "FS"
        if component["orient"] != wanted_orient:
            fail(f"u_tile_{index} in row {row} is {component['orient']}, wanted {wanted_orient}")
        wanted_side = "north" if row % 2 == 0 else "south"
        if oriented_side(tile_side, component["orient"]) != wanted_side:
            fail(f"u_tile_{index} has its pins facing {oriented_side(tile_side, component['orient'])}, "
                 f"not the row channel to its {wanted_side}")

    # SRAMS
    srams = {name: component for name, component in design["components"].items()
             if macros.get(component["master"], {}).get("class") == "BLOCK" and name not in
             {f"u_tile_{index}" for index in tiles}}
    if len(srams) not in (1, 2, 4):
        fail(f"expected one, two or four SRAMs, found {len(srams)}")
    west_band_edge = lefts[0]
    stack = sorted(placed_box(component, macros[component["master"]], units) for component in srams.values())
    if len({box[0] for box in stack}) > 1:
        fail("the SRAMs are not stacked in one column")
    for lower, upper in zip(sorted(stack, key=lambda box: box[1]), sorted(stack, key=lambda box: box[1])[1:]):
        if upper[1] < lower[3]:
            fail("two SRAMs overlap")
    for name, component in sorted(srams.items()):
        macro = macros[component["master"]]
        sides = signal_pin_side(macro)
        faced = {oriented_side(side, component["orient"]) for side in sides}
        if faced != {"east"}:
            fail(f"{name} has its pins facing {sorted(faced)}, not east")
        box = placed_box(component, macro, units)
        if box[2] > west_band_edge:
            fail(f"{name} is not inside the west band")
        report.append(f"{name} {component['orient']} at x {um(box[0]):.3f} y {um(box[1]):.3f}, pins face east")

    # PIN SIDES
    right_of_die = max(xs)
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None or pin["rect"] is None:
            fail(f"pin {name} is not placed")
            continue
        flip_x, flip_y = ORIENTATIONS.get(pin["orient"], (1, 1))
        x0, y0, x1, y1 = pin["rect"]
        px, py = pin["location"]
        left, right = sorted((px + flip_x * x0, px + flip_x * x1))
        bottom, top = sorted((py + flip_y * y0, py + flip_y * y1))
        if name.startswith("cand_"):
            if left > 0:
                fail(f"pin {name} is not on the west edge")
        elif name.startswith("res_"):
            if notch_x is None or not (notch_x - 0.5 * units <= right <= notch_x and bottom >= notch_y):
                fail(f"pin {name} is not on the notch's east-facing edge")
        elif name.startswith(SOUTH_PORTS):
            if bottom > 0:
                fail(f"pin {name} is not on the south edge")
        elif name not in ("VDD", "VSS"):
            fail(f"pin {name} has no planned edge")
        if right > right_of_die:
            fail(f"pin {name} lies outside the die")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("M7") and name not in ("VDD", "VSS"):
            fail(f"pin {name} is on {pin['layer']}, above the top's signal layers")

    # ROUTING LAYERS
    wanted = {"min_routing_layer": "M2", "max_routing_layer": "M7", "tile_top_layer": "M5"}
    for variable, layer in wanted.items():
        match = re.search(rf"^set {variable} (\S+)", setup_text, re.MULTILINE)
        if not match or match.group(1) != layer:
            fail(f"flow setting {variable} is {match.group(1) if match else 'missing'}, wanted {layer}")
    high = [layer for layer in design["net_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
    if high:
        fail(f"signal wires on {sorted(high)}")
    for net, layers in design["special_layers"].items():
        if net not in ("VDD", "VSS") and layers:
            fail(f"special wires of {net} on {sorted(layers)}")
    for net in ("VDD", "VSS"):
        missing = {"M6", "M7", "M8", "M9"} - design["special_layers"].get(net, set())
        if missing:
            fail(f"{net} has no straps on {sorted(missing)}")
    tile_layers = {shape[0] for pin in tile_macro["pins"].values() for shape in pin["shapes"]} | tile_macro["obs_layers"]
    above = [layer for layer in tile_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M5")]
    if above:
        fail(f"the tile abstract uses {sorted(above)}, above M5")

    # CHANNEL FILL
    # Fill and decap cells (class CORE SPACER) are left out, since a placed
    # layout has none and a routed one is full of them. Tap cells count at
    # both stages. The limit holds at placement, so a routed layout, with its
    # clock tree and repair buffers, is measured but not judged.
    stage = "routed" if design["net_layers"] else "placed"
    channels = {
        "lower": (lefts[0], bottoms[0] + tile_height, lefts[4] + tile_width, bottoms[1]),
        "upper": (lefts[0], bottoms[2] + tile_height, min(lefts[2] + tile_width, notch_x or 0), bottoms[3]),
    }
    unknown = set()
    for channel, (cx0, cy0, cx1, cy1) in channels.items():
        row_area = 0
        for row_x, row_y, row_width in design["rows"]:
            row_height = round(0.27 * units)
            overlap_x = min(cx1, row_x + row_width) - max(cx0, row_x)
            overlap_y = min(cy1, row_y + row_height) - max(cy0, row_y)
            if overlap_x > 0 and overlap_y > 0:
                row_area += overlap_x * overlap_y
        cell_area = 0
        spare_area = 0
        spares = 0
        fillers = 0
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None:
                unknown.add(component["master"])
                continue
            if macro["class"] == "BLOCK" or component["location"] is None:
                continue
            x0, y0, x1, y1 = placed_box(component, macro, units)
            overlap_x = min(cx1, x1) - max(cx0, x0)
            overlap_y = min(cy1, y1) - max(cy0, y0)
            if overlap_x <= 0 or overlap_y <= 0:
                continue
            if macro["subclass"] == "SPACER":
                fillers += 1
                continue
            if name.startswith(SPARE_PREFIXES):
                spares += 1
                spare_area += overlap_x * overlap_y
            cell_area += overlap_x * overlap_y
        if row_area == 0:
            fail(f"{channel} channel has no rows")
            continue
        fill = cell_area / row_area
        report.append(f"{channel} channel fill {100 * fill:.1f}% of {row_area / units ** 2:.0f} um2 {stage},"
                      f" spare and tie cells {100 * spare_area / row_area:.1f}% ({spares} cells),"
                      f" {fillers} fill cells left out")
        if stage == "placed" and fill > MAX_CHANNEL_FILL:
            fail(f"{channel} channel fill {100 * fill:.1f}% is over {100 * MAX_CHANNEL_FILL:.0f}%")
    if unknown:
        fail(f"no LEF for {len(unknown)} cells of the layout, such as {sorted(unknown)[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", default="flow/jec_top/setup.tcl")
    args = parser.parse_args()
    with open(args.setup) as text:
        setup_text = text.read()
    report = []
    try:
        failures = check(read_def(args.def_file), read_lef(args.lef), setup_text, report)
    except (KeyError, ValueError, IndexError) as error:
        failures = [f"could not read the layout: {error!r}"]
    for line in report:
        print(line)
    for failure in failures:
        print("FAIL:", failure)
    print(f"Floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
