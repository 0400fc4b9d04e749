#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import subprocess
import sys


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


# CLOCK GATES
# Liberty gives the clock gate as a state table, which read_liberty leaves
# out, so each one gets a latch model here.
def clock_gates(paths):
    gates = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*(\w+)\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            if kind.group(1) != "latch_posedge_precontrol":
                raise SystemExit(f"FAIL no model for clock gate {name} of kind {kind.group(1)}")
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)", body):
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if re.search(role + r"\s*:\s*true", pin.group(2)):
                        pins[role] = pin.group(1)
            if len(pins) != 4:
                raise SystemExit(f"FAIL clock gate {name} has pins {pins}")
            gates[name] = pins
    return gates


def gate_model(name, pins):
    clock = pins["clock_gate_clock_pin"]
    enable = pins["clock_gate_enable_pin"]
    test = pins["clock_gate_test_pin"]
    output = pins["clock_gate_out_pin"]
    return f"""
module {name} (input {clock}, input {enable}, input {test}, output {output});
  reg open_latch;
  always @(*) if (!{clock}) open_latch = {enable} | {test};
  assign {output} = {clock} & open_latch;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    yosys = os.environ.get("YOSYS", "yosys")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.libs)
    script += f" write_verilog -noattr {args.out}.cells"
    result = subprocess.run([yosys, "-q", "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print("FAIL cell models from Liberty")
        return 1

    gates = clock_gates(args.libs)
    with open(f"{args.out}.cells") as cells, open(args.out, "w") as out:
        text = cells.read()
        out.write(text)
        for name, pins in sorted(gates.items()):
            if re.search(rf"^module {name}\(", text, re.M):
                print(f"FAIL read_liberty gave a model of clock gate {name}")
                return 1
            out.write(gate_model(name, pins))
    os.remove(f"{args.out}.cells")
    modules = len(re.findall(r"^module ", open(args.out).read(), re.M))
    print(f"FIGURE cell_models {modules}")
    print(f"FIGURE clock_gate_models {len(gates)}")
    if not gates:
        print("FAIL no clock gate found in the Liberty files")
        return 1
    print("PASS cell models written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
