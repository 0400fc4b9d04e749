#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import sys

from runner import run_logged

TIME_LIMIT_S = 600
TOP_RUNS = ("core_reset", "fabric_reset")
TOP_FIGURES = ("unknown_at_start", "clk_cycles", "hclk_cycles", "results", "unknown_res_valid",
               "unknown_res_data", "idle_res_data", "unknown_hreadyout", "unknown_hresp")
TILE_FIGURES = ("unknown_at_start", "clk_cycles", "candidates", "results", "results_expected",
                "unknown_res_valid", "unknown_res_data", "idle_res_data")
ZERO_FIGURES = ("unknown_res_valid", "unknown_res_data", "idle_res_data", "unknown_hreadyout", "unknown_hresp")


def judge(name, output, status, expected, faults, bench_verdict):
    figures = {}
    for line in output.splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith("XPROP "):
            print(f"{name}: {line[6:]}")
    if status != 0:
        faults.append(f"{name}: simulator exit {status}")
    if bench_verdict and not any(line == "BENCH PASS" for line in output.splitlines()):
        faults.append(f"{name}: the bench did not pass")
    for figure in expected:
        if figure not in figures:
            faults.append(f"{name}: no figure {figure}")
            continue
        print(f"FIGURE xprop_{name}_{figure} {figures[figure]}")
    if figures.get("unknown_at_start") != 1:
        faults.append(f"{name}: outputs were known before any reset, so the run was not four-state")
    if figures.get("clk_cycles", 0) <= 0 or figures.get("hclk_cycles", 1) <= 0:
        faults.append(f"{name}: no cycle was checked")
    if figures.get("results", 0) <= 0:
        faults.append(f"{name}: no result was seen")
    if "results_expected" in figures and figures.get("results") != figures["results_expected"]:
        faults.append(f"{name}: {figures.get('results')} results, {figures['results_expected']} expected")
    for figure in ZERO_FIGURES:
        if figures.get(figure, 0) != 0:
            faults.append(f"{name}: {figure} {figures[figure]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-list", required=True)
    parser.add_argument("--tile-files", nargs="+", required=True)
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        print("FAIL no simulator command in SIMULATOR")
        return 1
    os.makedirs(args.out, exist_ok=True)
    faults = []

    # TOP RUNS
    for run in TOP_RUNS:
        command = simulator + ["-f", args.top_list] + ["scripts/xprop_top_tb.sv", "--top", "xprop_top_tb",
                                                f"+test={run}", f"+period_ns={args.period_ns}"]
        output, status = run_logged(command, os.path.join(args.out, f"top_{run}.log"), time_limit_s=TIME_LIMIT_S)
        judge(f"top_{run}", output, status, TOP_FIGURES, faults, True)

    # TILE ALONE
    command = simulator + args.tile_files + ["scripts/xprop_tile_tb.sv", "--top", "xprop_tile_tb"]
    output, status = run_logged(command, os.path.join(args.out, "tile.log"), time_limit_s=TIME_LIMIT_S)
    judge("tile", output, status, TILE_FIGURES, faults, False)

    for fault in faults:
        print(f"fault: {fault}")
    print(f"FIGURE xprop_faults {len(faults)}")
    if faults:
        print("FAIL unknown or unchecked control outputs")
        return 1
    print("PASS control outputs known in every cycle after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
