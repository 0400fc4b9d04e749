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
TIE_CELLS = ("TIELO", "TIEHI")
SPARE_PREFIXES = ("spare_", "sparetie_")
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
# reports are read here rather than measured again. The utilization target is
# synthesized area over the core, which sized the floor plan. The placed
# figure of the DEF that the check read, spares and taps in, is given beside it.
def channel_fills(report, stage, targets):
    fills = {}
    for line in read_lines(report, targets):
        match = re.match(rf"(lower|upper) channel fill ([\d.]+)% of ([\d.]+) um2 {stage}, spare and tie cells"
                         r" ([\d.]+)% \((\d+) cells\), (\d+) fill cells left out$", line)
        if match:
            fills[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(5), match.group(6))
    for region in ("lower", "upper"):
        if region not in fills:
            targets.missing(f"{region} channel fill {stage} in {report}")
    return fills


def floorplan_targets(tile_report, top_report, top_routed_report, targets):
    utilization = None
    placed = None
    for line in read_lines(tile_report, targets):
        # The other lines of the floor plan check are judged here too, since
        # the check's exit status is not
        if line.startswith("fail"):
            targets.faults.append(f"tile floor plan: {line[4:].strip()}")
        match = re.match(r"(pass|fail)\s+utilization ([\d.]+)% \(synthesized ([\d.]+) um2 over core ([\d.]+) um2\)",
                         line)
        if match:
            utilization = float(match.group(2))
            targets.figure("tile_cell_area_um2", match.group(3))
            targets.figure("tile_core_area_um2", match.group(4))
        match = re.match(r"note\s+placed utilization ([\d.]+)% \(placed ([\d.]+) um2 over core [\d.]+ um2, with (\d+) taps"
                         r" and (\d+) spare and tie cells of ([\d.]+) um2, (\d+) fill cells left out\)$", line)
        if match:
            placed = match.groups()
    if utilization is None:
        targets.missing(f"utilization line in {tile_report}")
    else:
        targets.judge("tile_utilization_pct", utilization, UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT,
                      UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT, "%")
    if placed is None:
        targets.missing(f"placed utilization line in {tile_report}")
    else:
        percent, area, taps, spares, spare_area, fillers = placed
        targets.figure("tile_placed_utilization_pct", percent)
        targets.figure("tile_placed_spare_cells", spares)
        print(f"tile placed utilization {percent}% of the core counts {area} um2 of cells, {taps} taps and"
              f" {spares} spare and tie cells of {spare_area} um2 among them, and leaves out {fillers} fill cells")

    for report in filter(None, (top_report, top_routed_report)):
        verdicts = [line for line in read_lines(report, targets) if line.startswith("Floorplan:")]
        if not verdicts:
            targets.missing(f"verdict line in {report}")
        elif not verdicts[-1].startswith("Floorplan: PASS"):
            targets.faults.append(f"top floor plan: {verdicts[-1]} in {report}")

    channels = {}
    for line in read_lines(top_report, targets):
        match = re.match(r"(column|row) channels ((?:[\d.]+ )+)um$", line)
        if match:
            channels[match.group(1)] = [float(width) for width in match.group(2).split()]
    for kind in ("column", "row"):
        if kind not in channels:
            targets.missing(f"{kind} channels in {top_report}")
            continue
        targets.judge(f"{kind}_channel_max_um", max(channels[kind]), high=MAX_CHANNEL_UM, unit=" um")

    # Channel fill is a placement target. Spares that went in after the
    # route add their own share of the routed channel to the placed figure.
    placed = channel_fills(top_report, "placed", targets)
    routed = channel_fills(top_routed_report, "routed", targets) if top_routed_report else {}
    for region, (fill, _, _, _) in placed.items():
        targets.judge(f"{region}_channel_fill_pct", fill, high=MAX_CHANNEL_FILL_PCT, unit="%")
        if region not in routed:
            continue
        routed_fill, spare_share, spares, fillers = routed[region]
        targets.figure(f"{region}_channel_fill_routed_pct", routed_fill)
        targets.figure(f"{region}_channel_spare_pct", spare_share)
        print(f"{region} channel: {fill}% at placement, {routed_fill}% routed with {spares} spare and tie cells"
              f" ({spare_share}% of the channel) and {fillers} fill cells left out")
        targets.judge(f"{region}_channel_fill_with_spares_pct", round(fill + spare_share, 1),
                      high=MAX_CHANNEL_FILL_PCT, unit="%")


# THRESHOLD VOLTAGE
# Counts by master, and by master of spare and tie cells alone
def def_cells(path, targets):
    counts = {}
    spares = {}
    in_components = False
    for line in read_lines(path, targets):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
                if match.group(1).startswith(SPARE_PREFIXES):
                    spares[match.group(2)] = spares.get(match.group(2), 0) + 1
    if not counts:
        targets.missing(f"components in {path}")
    return counts, spares


def logic_cells(counts):
    cells = 0
    slvt = 0
    for master, count in counts.items():
        if master.startswith(PHYSICAL_CELLS) or "_ASAP7_75t_" not in master:
            continue
        cells += count
        if master.endswith("_SL"):
            slvt += count
    return slvt, cells


def slvt_targets(tile_def, top_def, targets):
    shares = {}
    for level, path in (("tile", tile_def), ("top", top_def)):
        counts, spares = def_cells(path, targets)
        slvt, cells = logic_cells(counts)
        spare_slvt, spare_cells = logic_cells(spares)
        shares[level] = (slvt, cells, spare_cells)
        if cells:
            targets.judge(f"{level}_slvt_pct", round(100.0 * slvt / cells, 2), high=MAX_SLVT_PCT, unit="%")
        targets.figure(f"{level}_slvt_spare_cells", spare_cells)
        print(f"{level} SLVT share counts {spare_cells} spare and tie cells ({spare_slvt} SLVT) among its {cells} cells")
    slvt = shares["top"][0] + TILE_COUNT * shares["tile"][0]
    cells = shares["top"][1] + TILE_COUNT * shares["tile"][1]
    targets.figure("flat_cells", cells)
    if cells:
        targets.judge("flat_slvt_pct", round(100.0 * slvt / cells, 2), high=MAX_SLVT_PCT, unit="%")
    print(f"flat SLVT share counts {shares['top'][2] + TILE_COUNT * shares['tile'][2]} spare and tie cells,"
          f" the top's and {TILE_COUNT} tiles' own")


# CLOCK GATES
# A flop counts as gated when its clock pin is reached from a clock gate's
# output through buffers and inverters only. A spare flop whose clock is on a
# tie cell counts as a flop that is not gated.
def gated_flops(module, targets):
    drivers = {}
    tie_nets = set()
    for name, (cell, pins) in module.instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[module.net(pins[pin])] = (name, cell, pin)
        if cell.startswith(TIE_CELLS):
            tie_nets.update(module.net(net) for net in pins.values())
    gated = 0
    flops = 0
    spares = 0
    for name, (cell, pins) in module.instances.items():
        if not cell.startswith(FLOP_CELLS):
            continue
        flops += 1
        net = module.net(pins.get("CLK", ""))
        if name.startswith(SPARE_PREFIXES) and net in tie_nets:
            spares += 1
            continue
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
    return gated, flops, spares


def clock_gate_targets(tile_netlist, top_netlist, targets):
    modules = {}
    for path in (tile_netlist, top_netlist):
        try:
            modules.update(read_netlist(path))
        except (OSError, ValueError) as error:
            targets.missing(f"{path} ({error})")
            return
    tile_gated, tile_flops, tile_spares = gated_flops(modules[PARTITION], targets)
    top_gated, top_flops, top_spares = gated_flops(modules["jec_top"], targets)
    tiles = sum(1 for cell, _ in modules["jec_top"].instances.values() if cell == PARTITION)
    if tiles != TILE_COUNT:
        targets.faults.append(f"{tiles} tiles in {top_netlist}, {TILE_COUNT} expected")
    for level, gated, flops, spares in (
            ("tile", tile_gated, tile_flops, tile_spares), ("top", top_gated, top_flops, top_spares),
            ("flat", top_gated + tiles * tile_gated, top_flops + tiles * tile_flops, top_spares + tiles * tile_spares)):
        targets.figure(f"{level}_flops", flops)
        targets.figure(f"{level}_spare_flops", spares)
        print(f"{level} gated share counts {spares} tied spare flops, none of them gated, among its {flops} flops")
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
    parser.add_argument("--top-routed-floorplan")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bench-log", required=True)
    args = parser.parse_args()

    targets = Targets()
    floorplan_targets(args.tile_floorplan, args.top_floorplan, args.top_routed_floorplan, targets)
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
