#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import read_netlist

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 0.5
MAX_CHANNEL_UM = 12.0
MAX_CHANNEL_FILL_PCT = 58.0
MAX_SLVT_PCT = 35.0
MIN_GATED_FLOPS_PCT = 90.0
MAX_LATENCY_CYCLES = 44
MAX_LATENCY_SPREAD_CYCLES = 0
TILE_COUNT = 16
PARTITION = "jec_tile"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
FLOP_CELLS = ("SDF", "DFF")
PASS_CELLS = ("BUF", "INV", "HB", "CKINV")


class Targets:
    def __init__(self):
        self.faults = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def judge(self, name, value, low=None, high=None, unit=""):
        self.figure(name, value)
        if low is not None and value < low:
            self.faults.append(f"{name} {value}{unit}, below the limit of {low}{unit}")
        if high is not None and value > high:
            self.faults.append(f"{name} {value}{unit}, above the limit of {high}{unit}")

    def missing(self, what):
        self.faults.append(f"missing: {what}")


def read_lines(path, targets):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        targets.missing(f"{path} ({error.strerror})")
        return []


# FLOOR PLANS
# The floor plan checks of both levels already measure these, so their
# reports are read here rather than measured again.
def floorplan_targets(tile_report, top_report, targets):
    utilization = None
    for line in read_lines(tile_report, targets):
        match = re.match(r"(pass|fail)\s+utilization ([\d.]+)% \(synthesized ([\d.]+) um2 over core ([\d.]+) um2\)",
                         line)
        if match:
            utilization = float(match.group(2))
            targets.figure("tile_cell_area_um2", match.group(3))
            targets.figure("tile_core_area_um2", match.group(4))
    if utilization is None:
        targets.missing(f"utilization line in {tile_report}")
    else:
        targets.judge("tile_utilization_pct", utilization, UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT,
                      UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT, "%")

    channels = {}
    fills = {}
    for line in read_lines(top_report, targets):
        match = re.match(r"(column|row) channels ((?:[\d.]+ )+)um$", line)
        if match:
            channels[match.group(1)] = [float(width) for width in match.group(2).split()]
        match = re.match(r"(lower|upper) channel fill ([\d.]+)% of ([\d.]+) um2$", line)
        if match:
            fills[match.group(1)] = float(match.group(2))
    for kind in ("column", "row"):
        if kind not in channels:
            targets.missing(f"{kind} channels in {top_report}")
            continue
        targets.judge(f"{kind}_channel_max_um", max(channels[kind]), high=MAX_CHANNEL_UM, unit=" um")
    for region in ("lower", "upper"):
        if region not in fills:
            targets.missing(f"{region} channel fill in {top_report}")
            continue
        targets.judge(f"{region}_channel_fill_pct", fills[region], high=MAX_CHANNEL_FILL_PCT, unit="%")


# THRESHOLD VOLTAGE
def def_cells(path, targets):
    counts = {}
    in_components = False
    for line in read_lines(path, targets):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        targets.missing(f"components in {path}")
    return counts


def slvt_targets(tile_def, top_def, targets):
    shares = {}
    for level, path in (("tile", tile_def), ("top", top_def)):
        cells = 0
        slvt = 0
        for master, count in def_cells(path, targets).items():
            if master.startswith(PHYSICAL_CELLS) or "_ASAP7_75t_" not in master:
                continue
            cells += count
            if master.endswith("_SL"):
                slvt += count
        shares[level] = (slvt, cells)
        if cells:
            targets.judge(f"{level}_slvt_pct", round(100.0 * slvt / cells, 2), high=MAX_SLVT_PCT, unit="%")
    slvt = shares["top"][0] + TILE_COUNT * shares["tile"][0]
    cells = shares["top"][1] + TILE_COUNT * shares["tile"][1]
    targets.figure("flat_cells", cells)
    if cells:
        targets.judge("flat_slvt_pct", round(100.0 * slvt / cells, 2), high=MAX_SLVT_PCT, unit="%")


# CLOCK GATES
# A flop counts as gated when its clock pin is reached from a clock gate's
# output through buffers and inverters only.
def gated_flops(module, targets):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[module.net(pins[pin])] = (name, cell, pin)
    gated = 0
    flops = 0
    for name, (cell, pins) in module.instances.items():
        if not cell.startswith(FLOP_CELLS):
            continue
        flops += 1
        net = module.net(pins.get("CLK", ""))
        for _ in range(100):
            if net not in drivers:
                break
            driver, driver_cell, pin = drivers[net]
            if pin == "GCLK":
                gated += 1
                break
            if not driver_cell.startswith(PASS_CELLS):
                targets.faults.append(f"clock of {name} passes {driver_cell} {driver}")
                break
            net = module.net(module.instances[driver][1].get("A", ""))
    return gated, flops


def clock_gate_targets(tile_netlist, top_netlist, targets):
    modules = {}
    for path in (tile_netlist, top_netlist):
        try:
            modules.update(read_netlist(path))
        except (OSError, ValueError) as error:
            targets.missing(f"{path} ({error})")
            return
    tile_gated, tile_flops = gated_flops(modules[PARTITION], targets)
    top_gated, top_flops = gated_flops(modules["jec_top"], targets)
    tiles = sum(1 for cell, _ in modules["jec_top"].instances.values() if cell == PARTITION)
    if tiles != TILE_COUNT:
        targets.faults.append(f"{tiles} tiles in {top_netlist}, {TILE_COUNT} expected")
    for level, gated, flops in (("tile", tile_gated, tile_flops), ("top", top_gated, top_flops),
                                ("flat", top_gated + tiles * tile_gated, top_flops + tiles * tile_flops)):
        targets.figure(f"{level}_flops", flops)
        if not flops:
            targets.missing(f"flops of the {level}")
            continue
        targets.judge(f"{level}_gated_flops_pct", round(100.0 * gated / flops, 2), low=MIN_GATED_FLOPS_PCT, unit="%")


# LATENCY
def latency_targets(bench_log, targets):
    figures = {}
    lines = read_lines(bench_log, targets)
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    if lines and "BENCH PASS" not in lines:
        targets.faults.append(f"the workload run did not pass ({bench_log})")
    for name, high in (("latency_cycles", MAX_LATENCY_CYCLES), ("latency_spread_cycles", MAX_LATENCY_SPREAD_CYCLES)):
        if name not in figures:
            targets.missing(f"FIGURE {name} in {bench_log}")
            continue
        targets.judge(name, int(figures[name]), high=high, unit=" cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-floorplan", required=True)
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bench-log", required=True)
    args = parser.parse_args()

    targets = Targets()
    floorplan_targets(args.tile_floorplan, args.top_floorplan, targets)
    slvt_targets(args.tile_def, args.top_def, targets)
    clock_gate_targets(args.tile_netlist, args.top_netlist, targets)
    latency_targets(args.bench_log, targets)

    for fault in targets.faults:
        print(f"fault: {fault}")
    print(f"FIGURE target_faults {len(targets.faults)}")
    if targets.faults:
        print("FAIL targets")
        return 1
    print("PASS targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
