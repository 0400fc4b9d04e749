#!/usr/bin/env python3
"""Writes a copy of the tile's control with one named change, for the proofs and the survivor checks."""

import argparse
import sys

# Each change: the edits (text replaced, replacement) and what is expected of it.
VARIANTS = {
    "sum_done_reset_high": (
        [("      sum_done <= 1'b0;\n", "      sum_done <= 1'b1;\n")],
        "equivalent: its reset sets sum_done only after an edge at which accumulate_rst_n was low, and "
        "result_rst_n, which follows accumulate_rst_n one cycle later, is then low too, so res_valid and "
        "res_data are held at 0 and the result gate is open either way",
    ),
    "window_never_closes": (
        [("      window_active <= !last_tree;\n", "      window_active <= 1'b1;\n")],
        "not equivalent: the tree window restarts every 32 cycles and gives results for no candidate, which the "
        "proof must find, so that a pass cannot come from a job that compares nothing; the gated clocks "
        "of the tree window tick at idle",
    ),
    "pending_accumulate_inverted": (
        [("decision_rst_n, leaf_rst_n, accumulate_rst_n, result_rst_n};",
          "decision_rst_n, leaf_rst_n, ~accumulate_rst_n, result_rst_n};")],
        "caught by the gated clocks: the root gate stays open after every reset",
    ),
    "accumulate_reset_high": (
        [("  logic       accumulate_rst_n;\n", "  wire        accumulate_rst_n = 1'b1;\n"),
         ("    accumulate_rst_n <= leaf_rst_n;\n", "")],
        "caught by the gated clocks: the accumulator, context and result gates do not open in reset",
    ),
    "pending_low": (
        [("  assign reset_pending = ~&{", "  assign reset_pending = 1'b0 & ~&{")],
        "caught by the gated clocks: the root gate closes while the reset moves through the stages",
    ),
    "tile_active_high": (
        [("  assign tile_active = cand_valid\n", "  assign tile_active = 1'b1 | cand_valid\n")],
        "caught by the gated clocks: the root gate is open at idle",
    ),
    "stage3_reset_inverted": (
        [("    .rst_n       (stage3_rst_n),\n    .enable      (candidate_valid),\n",
          "    .rst_n       (~stage3_rst_n),\n    .enable      (candidate_valid),\n")],
        "caught by the gated clocks: the stage 3 gate is open whenever the tile is out of reset",
    ),
    "decision_valid_high": (
        [("  logic       decision_valid;\n", "  wire        decision_valid = 1'b1;\n"),
         ("      decision_valid <= 1'b0;\n", ""),
         ("      decision_valid <= window_active;\n", "")],
        "caught by the gated clocks: the root, leaf and accumulator gates tick at idle",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--rtl", required=True, help="the control's source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits, reason = VARIANTS[args.variant]
    with open(args.rtl) as source:
        text = source.read()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"FAIL {args.rtl} holds '{old.strip()}' {text.count(old)} times, so variant {args.variant} "
                  "no longer applies and its check must be revised")
            return 1
        text = text.replace(old, new)
    with open(args.out, "w") as out:
        out.write(text)
    changes = "; ".join(f"'{old.strip()}' becomes '{new.strip()}'" for old, new in edits)
    print(f"variant {args.variant}: {changes}; {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
