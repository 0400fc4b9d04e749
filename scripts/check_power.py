#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

MAX_IDLE_PCT = 16.0
MAX_QUARTER_PCT = 45.0
MAX_UNANNOTATED_PCT = 5.0
FULL_RUN = "workload"
COMPONENTS = ("internal", "switching", "leakage", "total")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--parasitics", required=True, help="what each level's wires come from")
    args = parser.parse_args()

    faults = []
    cells = {}
    srams = {}
    print(f"note: parasitics {args.parasitics}")
    print("note: standard cells at TT from gate-level activity over each run's power window;"
          " the SRAMs have a typical view only and are left out of every total")

    for run in args.runs:
        # ACTIVITY
        log_path = os.path.join(args.dir, f"{run}.log")
        annotation = {}
        try:
            with open(log_path) as log:
                for match in re.finditer(r"^Activity: (\w+) (\d+)$", log.read(), re.M):
                    annotation[match.group(1)] = int(match.group(2))
        except OSError:
            faults.append(f"{run}: no power log {log_path}")
            continue
        pins = sum(annotation.values())
        if not pins or "unannotated" not in annotation:
            faults.append(f"{run}: no activity annotation in {log_path}")
            continue
        unannotated = 100.0 * annotation["unannotated"] / pins
        print(f"FIGURE power_{run}_pins {pins}")
        print(f"FIGURE power_{run}_unannotated_pct {unannotated:.2f}")
        if unannotated > MAX_UNANNOTATED_PCT:
            faults.append(f"{run}: {unannotated:.1f}% of pins without activity from the dump")
        try:
            with open(os.path.join(args.dir, "activity", f"{run}.window")) as window:
                start, end = (float(value) for value in window.read().split())
            print(f"FIGURE power_{run}_window_ns {end - start:.3f}")
        except (OSError, ValueError):
            faults.append(f"{run}: no power window")

        # POWER
        try:
            with open(os.path.join(args.dir, f"{run}.json")) as report:
                groups = json.load(report)
            total = {part: groups["Total"][part] - groups["Macro"][part] for part in COMPONENTS}
            clock = groups["Clock"]["total"]
            sram = groups["Macro"]["total"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{run}: no power report ({error})")
            continue
        if total["total"] <= 0.0:
            faults.append(f"{run}: no power")
            continue
        for part in COMPONENTS:
            print(f"FIGURE power_{run}_{part}_mw {1000.0 * total[part]:.4f}")
        print(f"FIGURE power_{run}_clock_mw {1000.0 * clock:.4f}")
        print(f"FIGURE power_{run}_sram_mw_estimate {1000.0 * sram:.4f}")
        cells[run] = total["total"]
        srams[run] = sram

    # RATIOS
    for run, limit in (("idle", MAX_IDLE_PCT), ("quarter", MAX_QUARTER_PCT)):
        if run not in args.runs:
            continue
        if run not in cells or FULL_RUN not in cells:
            faults.append(f"no ratio of {run} to {FULL_RUN}")
            continue
        ratio = 100.0 * cells[run] / cells[FULL_RUN]
        with_srams = 100.0 * (cells[run] + srams[run]) / (cells[FULL_RUN] + srams[FULL_RUN])
        print(f"FIGURE power_{run}_ratio_pct {ratio:.2f}")
        print(f"FIGURE power_{run}_ratio_with_srams_pct_estimate {with_srams:.2f}")
        if ratio > limit:
            faults.append(f"{run} at {ratio:.1f}% of full load, above {limit}%")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"FIGURE power_faults {len(faults)}")
    if faults:
        print("FAIL power")
        return 1
    print("PASS power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
