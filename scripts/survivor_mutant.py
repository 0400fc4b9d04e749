#!/usr/bin/env python3
"""Writes the top's RTL with a changed clock gate on the upper stream register's SRAM word."""

import argparse
import pathlib
import re
import sys

# Gate expressions of each mutant, in place of "enable | ~rst_n"
MUTANTS = {
    "survivor_4": "enable | 1'b0",
    "survivor_4_bad": "1'b0 | ~rst_n",
    "survivor_4_unselected": "enable | ~rst_n",
}

# Other changes of the top, for a mutant that an output shows within a few
# fabric cycles of reset
TOP_CHANGES = {
    "survivor_4_unselected": [(".ahb_hsel(ahb_hsel),", ".ahb_hsel(1'b0),")],
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"survivor_mutant: {count} matches of {old!r} in {where}, expected 1")
    return text.replace(old, new)


def rename_module(text, old, new, where):
    text, count = re.subn(rf"^module\s+{old}\b", f"module {new}", text, flags=re.M)
    if count != 1:
        sys.exit(f"survivor_mutant: {count} declarations of module {old} in {where}, expected 1")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", required=True, help="folder of the committed RTL")
    parser.add_argument("--out", required=True, help="folder for the changed copies")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gate_module = f"jec_clock_gate_{args.mutant}"
    stream_module = f"jec_stream_reg_{args.mutant}"

    # Clock gate
    path = rtl / "jec_clock_gate.sv"
    text = rename_module(path.read_text(), "jec_clock_gate", gate_module, path)
    text = replace_once(text, "assign gate_open = enable | ~rst_n;",
                        f"assign gate_open = {MUTANTS[args.mutant]};", path)
    (out / f"{gate_module}.sv").write_text(text)

    # Stream register, word gate only
    path = rtl / "jec_stream_reg.sv"
    text = rename_module(path.read_text(), "jec_stream_reg", stream_module, path)
    text = replace_once(text, "jec_clock_gate u_word_gate (", f"{gate_module} u_word_gate (", path)
    (out / f"{stream_module}.sv").write_text(text)

    # Top, upper instance only
    path = rtl / "jec_top.sv"
    text = replace_once(path.read_text(), "jec_stream_reg u_stream_reg_upper (",
                        f"{stream_module} u_stream_reg_upper (", path)
    for old, new in TOP_CHANGES.get(args.mutant, []):
        text = replace_once(text, old, new, path)
    (out / "jec_top.sv").write_text(text)

    print(f"{args.mutant}: jec_top.u_stream_reg_upper.u_word_gate opens on {MUTANTS[args.mutant]}")
    for old, new in TOP_CHANGES.get(args.mutant, []):
        print(f"{args.mutant}: jec_top has {new} for {old}")


if __name__ == "__main__":
    main()
