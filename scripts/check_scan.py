#!/usr/bin/env python3

import argparse
import os
import random
import shlex
import sys

from netlist import build_digest, build_is_current, legal_copy, physical_models, port_bits, read_netlist
from runner import run_logged

SCAN_FLOP = "SDFH"
FLOP_CELLS = ("SDF", "DFF")
TIE_CELLS = ("TIELO", "TIEHI")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "SE", "SI", "D")
PASS_CELLS = {"BUF": 0, "HB": 0, "INV": 1}       # cells a chain may pass, and whether they invert
PARTITION = "jec_tile"
MARGIN_CYCLES = 256
PERIOD_NS = 10
BUILD_LIMIT_S = 3600


# TRACE
# Each chain is followed from its input port through scan flops, buffers,
# inverters and tiles to its output port, for the expected length and
# polarity. Every SDFH takes SI and gives QN, so it inverts.
class ChainError(Exception):
    pass


def chain_targets(module, net, end_net, parity, depth=0):
    if net == end_net:
        return [("out", None, parity)]
    if depth > 40:
        raise ChainError(f"buffer path too deep at net {net}")
    found = []
    for instance, pin in module.loads.get(net, []):
        cell, pins = module.instances[instance]
        if cell.startswith(SCAN_FLOP) and pin == "SI":
            found.append(("flop", instance, parity))
        elif cell == PARTITION and pin == "scan_in":
            found.append(("tile", instance, parity))
        elif pin == "A" and "Y" in pins:
            for prefix, inverts in PASS_CELLS.items():
                if cell.startswith(prefix):
                    found.extend(chain_targets(module, module.net(pins["Y"]), end_net, parity ^ inverts,
                                               depth + 1))
    return found


def trace_chain(module, start, end, tile_chain=None, members=None):
    net = module.net(start)
    end_net = module.net(end)
    length = 0
    parity = 0
    while True:
        targets = chain_targets(module, net, end_net, 0)
        if len(targets) != 1:
            raise ChainError(f"{len(targets)} chain loads on net {net} after {length} flops")
        kind, instance, extra = targets[0]
        parity ^= extra
        if kind == "out":
            return length, parity
        cell, pins = module.instances[instance]
        if kind == "flop":
            length += 1
            parity ^= 1
            if members is not None:
                members.add(instance)
            if "QN" not in pins:
                raise ChainError(f"flop {instance} has no QN")
            net = module.net(pins["QN"])
        else:
            if tile_chain is None:
                raise ChainError(f"tile {instance} on the chain, but no tile netlist")
            length += tile_chain[0]
            parity ^= tile_chain[1]
            net = module.net(pins["scan_out"])
        if length > 1000000:
            raise ChainError("chain does not end")


# SPARE FLOPS
# A spare flop has its clock, scan enable, scan input and data on tie cells,
# so it can never shift and is left out of the chain count. A spare-named flop
# that is not fully tied counts as a design flop, and is a fault.
def spare_flops(module, on_chains, faults, where):
    tie_nets = {module.net(net) for cell, pins in module.instances.values() if cell.startswith(TIE_CELLS)
                for net in pins.values()}
    tied = set()
    for name, (cell, pins) in module.instances.items():
        if not (name.startswith(SPARE_PREFIX) and cell.startswith(FLOP_CELLS)):
            continue
        loose = [pin for pin in SPARE_TIED_PINS if module.net(pins.get(pin, "")) not in tie_nets]
        if loose:
            faults.append(f"{where}spare flop {name}: {', '.join(loose)} not on a tie cell")
        else:
            tied.add(name)
        if name in on_chains:
            faults.append(f"{where}spare flop {name} is on a scan chain")
    return tied


# HARNESS
def harness(module, chains, cycles, clocks, held):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic shift_clk = 1'b0;",
             f"  logic [{chains - 1}:0] pattern [{cycles}];", f"  logic [{chains - 1}:0] chain_in = '0;",
             f"  wire [{chains - 1}:0] chain_out;"]
    connections = []
    for port in module.port_order:
        direction, width = module.ports[port]
        if port == "scan_in":
            connections.append(".scan_in(chain_in)")
        elif port == "scan_out":
            connections.append(".scan_out(chain_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(shift_clk)")
        elif port in held:
            connections.append(f".{port}(1'b{held[port]})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append(f"""
  always #{PERIOD_NS / 2} shift_clk = ~shift_clk;

  initial begin
    $readmemh("pattern.hex", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge shift_clk);
      $display("SHIFT %0d %h", cycle, chain_out);
      chain_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


# COMPARE
# The value shifted in before edge n leaves after exactly the chain's length,
# inverted if the chain has an odd number of inversions.
def mismatches(inputs, outputs, delay, parity):
    return sum(1 for cycle in range(delay, len(outputs)) if outputs[cycle] != inputs[cycle - delay] ^ parity)


def measured_delay(inputs, outputs, longest):
    for delay in range(longest + 1):
        for parity in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ parity for cycle in range(delay, len(outputs))):
                return delay, parity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--held", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    faults = []

    # NETLISTS
    modules = read_netlist(args.netlist)
    tile_chain = None
    tile_flops = 0
    tile_spares = set()
    if args.tile_netlist:
        modules.update(read_netlist(args.tile_netlist))
        tile = modules[PARTITION]
        tile_members = set()
        try:
            tile_chain = trace_chain(tile, "scan_in", "scan_out", members=tile_members)
        except ChainError as error:
            faults.append(f"tile chain: {error}")
        tile_spares = spare_flops(tile, tile_members, faults, "tile ")
        tile_flops = sum(1 for name, (cell, _) in tile.instances.items()
                         if cell.startswith(FLOP_CELLS) and name not in tile_spares)
    module = modules[PARTITION if args.level == "tile" else "jec_top"]
    tiles = sum(1 for cell, _ in module.instances.values() if cell == PARTITION)

    input_bits = port_bits(module, "scan_in")
    output_bits = port_bits(module, "scan_out")
    if len(input_bits) != args.chains or len(output_bits) != args.chains:
        faults.append(f"{len(input_bits)} scan inputs and {len(output_bits)} outputs, {args.chains} chains expected")
    expected = {}
    members = set()
    for chain, (start, end) in enumerate(zip(input_bits, output_bits)):
        try:
            expected[chain] = trace_chain(module, start, end, tile_chain, members)
        except ChainError as error:
            faults.append(f"chain {chain}: {error}")
    spares = spare_flops(module, members, faults, "")
    flops = sum(1 for name, (cell, _) in module.instances.items()
                if cell.startswith(FLOP_CELLS) and name not in spares) + tiles * tile_flops
    print(f"FIGURE scan_{args.level}_flops {flops}")
    for chain, (length, _) in sorted(expected.items()):
        print(f"FIGURE scan_{args.level}_chain_{chain}_length {length}")

    on_chains = sum(length for length, _ in expected.values())
    print(f"FIGURE scan_{args.level}_flops_on_chains {on_chains}")
    if on_chains != flops:
        faults.append(f"{on_chains} flops on the chains, {flops} flops in the netlist")
    spare_count = len(spares) + tiles * len(tile_spares)
    print(f"FIGURE scan_{args.level}_spare_flops {spare_count}")
    where = f" ({len(spares)} in the top, {tiles} tiles of {len(tile_spares)})" if args.level == "top" else ""
    print(f"{spare_count} spare flops{where}, with clock, scan enable and scan input tied,"
          f" are on no chain and are left out of the count")

    # SIMULATION
    longest = max([length for length, _ in expected.values()] + [0])
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(1)
    inputs = [generator.getrandbits(args.chains) for _ in range(cycles)]
    with open(os.path.join(args.out, "pattern.hex"), "w") as pattern:
        for value in inputs:
            pattern.write(f"{value:0{(args.chains + 3) // 4}x}\n")
    held = dict(item.split("=") for item in args.held)
    held["scan_en"] = "1"
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as bench:
        bench.write(harness(module, args.chains, cycles, args.clocks, held))

    try:
        physical_models(modules, args.models, os.path.join(args.out, "physical_cells.v"))
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    verilator = shlex.split(os.environ.get("VERILATOR", "verilator"))
    netlists = []
    # Both levels' netlists may share a file name (repaired.v), so each copy
    # carries its place in the list.
    for index, path in enumerate([args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])):
        copy = os.path.join(args.out, f"{index}_{os.path.basename(path)}")
        renamed = legal_copy(path, copy)
        if renamed:
            print(f"note: {renamed} instances in {path} share a net's name and are renamed for simulation")
        netlists.append(copy)
    sources = [os.path.abspath(path) for path in args.models + netlists]
    build = verilator + ["--binary", "--timing", "-j", os.environ.get("THREADS", "4"),
                         "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "--x-assign", "unique", "--x-initial", "unique", "--Mdir", "obj", "-o", "shift",
                         "scan_shift_tb.sv", "physical_cells.v"] + sources
    digest = build_digest(build, [os.path.join(args.out, "scan_shift_tb.sv")] + sources)
    stamp = os.path.join(args.out, "obj", "stamp")
    if not build_is_current(stamp, digest):
        _, status = run_logged(build, os.path.join(args.out, "build.log"), args.out, BUILD_LIMIT_S)
        if status != 0:
            print(f"FAIL shift bench build (exit {status}), see {args.out}/build.log")
            return 1
        with open(stamp, "w") as stamp_file:
            stamp_file.write(digest + "\n")
    binary = os.path.abspath(os.path.join(args.out, "obj", "shift"))
    output, status = run_logged([binary, "+verilator+rand+reset+2", "+verilator+seed+7"],
                                os.path.join(args.out, "shift.log"), args.out)
    outputs = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            outputs[int(words[1])] = int(words[2], 16)
    if status != 0 or "SHIFT DONE" not in output or len(outputs) != cycles:
        print(f"FAIL shift run (exit {status}, {len(outputs)} of {cycles} cycles), see {args.out}/shift.log")
        return 1
    outputs = [outputs[cycle] for cycle in range(cycles)]

    for chain in range(args.chains):
        chain_in = [(value >> chain) & 1 for value in inputs]
        chain_out = [(value >> chain) & 1 for value in outputs]
        delay, parity = measured_delay(chain_in, chain_out, cycles - MARGIN_CYCLES // 2)
        print(f"FIGURE scan_{args.level}_chain_{chain}_shift_cycles {delay if delay is not None else 'none'}")
        if chain not in expected:
            continue
        length, expected_parity = expected[chain]
        wrong = mismatches(chain_in, chain_out, length, expected_parity)
        if wrong:
            seen = f"the pattern leaves after {delay} cycles" if delay is not None else "the pattern never leaves"
            faults.append(f"chain {chain}: {wrong} of {cycles - length} bits wrong after {length} cycles, {seen}")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"FIGURE scan_{args.level}_faults {len(faults)}")
    if faults:
        print(f"FAIL scan shift of the {args.level}")
        return 1
    print(f"PASS scan shift of the {args.level}: {args.chains} chains, {flops} flops,"
          f" {cycles} cycles at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
