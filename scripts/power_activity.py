#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import sys

from netlist import build_digest, build_is_current, legal_copy, physical_models, read_netlist
from runner import run_logged

BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 900
TOP = "jec_top"
CLOCKS = ("clk", "hclk")
DATA_SKEW_PS = 1


# RECORDER
# The bench runs on the RTL and every change of the design's inputs is
# written down, with the results seen inside the power window.
def recorder(inputs):
    vector = ", ".join(f"bench.{name}" for name, _ in inputs)
    width = sum(max(width, 1) for _, width in inputs)
    return f"""// Top bench wrapped to record the inputs of the design.
`timescale 1ns/1ps
module stimulus_tb;

  jec_top_tb bench ();

  wire [1:0] clocks = {{bench.hclk, bench.clk}};
  wire [{width - 1}:0] inputs = {{{vector}}};
  integer file;
  string file_name;
  int window_results = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    if (!$value$plusargs("stimulus_file=%s", file_name)) $fatal(1, "no +stimulus_file");
    file = $fopen(file_name, "w");
    $fwrite(file, "0 c %h\\n", clocks);
    $fwrite(file, "0 d %h\\n", inputs);
  end

  always @(clocks) $fwrite(file, "%0d c %h\\n", now_ps(), clocks);
  always @(inputs) $fwrite(file, "%0d d %h\\n", now_ps(), inputs);

  always @(posedge bench.clk) begin
    if (bench.res_valid === 1'b1 && bench.power_from > 0 && $realtime >= bench.power_from
        && (bench.power_to == 0 || $realtime < bench.power_to))
      window_results++;
  end

  final begin
    $display("FIGURE window_results %0d", window_results);
    $fclose(file);
  end

endmodule
"""


# REPLAY
# The netlist alone takes the recorded inputs, so that no bench code is
# traced. A data change at a rising clock edge is applied a picosecond late,
# because an input that follows an output register (ahb_hready) changes in
# the same step as the edge that must not see it.
def replayer(module, inputs):
    width = sum(max(width, 1) for _, width in inputs)
    connections = [f".{clock}(clocks[{index}])" for index, clock in enumerate(CLOCKS)]
    outputs = []
    high = width - 1
    for name, bits in inputs:
        span = max(bits, 1)
        connections.append(f".{name}(inputs[{high}:{high - span + 1}])")
        high -= span
    for port in module.port_order:
        direction, bits = module.ports[port]
        if direction == "output":
            outputs.append(f"  wire {f'[{bits - 1}:0] ' if bits else ''}{port};")
            connections.append(f".{port}({port})")
    return f"""// Recorded inputs replayed into the netlist, with its nets dumped over the power window.
`timescale 1ps/1ps
module replay_tb;

  logic [1:0] clocks = '0;
  logic [{width - 1}:0] inputs = '0;
{chr(10).join(outputs)}

  {module.name} dut (
    {f",{chr(10)}    ".join(connections)}
  );

  string events_file;
  string dump_file;
  longint dump_from_ps;
  longint dump_to_ps;
  longint delay;
  logic [1:0] next_clocks;
  logic [{width - 1}:0] next_inputs;
  integer file;
  int window_results = 0;

  initial begin
    if (!$value$plusargs("events=%s", events_file)) $fatal(1, "no +events");
    file = $fopen(events_file, "r");
    while ($fscanf(file, "%d %h %h\\n", delay, next_clocks, next_inputs) == 3) begin
      #(delay);
      clocks = next_clocks;
      inputs = next_inputs;
    end
    $display("REPLAY ended before the window");
    $finish;
  end

  initial begin
    if (!$value$plusargs("dump_from_ps=%d", dump_from_ps) || !$value$plusargs("dump_to_ps=%d", dump_to_ps)
        || !$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "no window");
    #(dump_from_ps);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(dump_to_ps - dump_from_ps);
    $dumpflush;
    $display("FIGURE window_results %0d", window_results);
    $display("DUMP %0d %0d", dump_from_ps, dump_to_ps);
    $finish;
  end

  always @(posedge clocks[0]) begin
    if (res_valid && $time >= dump_from_ps && $time < dump_to_ps) window_results++;
  end

endmodule
"""


# EVENTS
# Recorded changes become whole input states, each with its delay from the
# one before, up to the end of the window. The replay is two-state, so an
# input still unknown before the reset becomes 0.
def replay_events(stimulus_path, events_path, end_ps):
    records = []
    with open(stimulus_path) as stimulus:
        for line in stimulus:
            time_text, kind, value = line.split()
            if int(time_text) > end_ps:
                break
            records.append((int(time_text), kind, re.sub("[xXzZ]", "0", value)))
    rising = set()
    clocks = 0
    for time_ps, kind, value in records:
        if kind == "c":
            if int(value, 16) & ~clocks:
                rising.add(time_ps)
            clocks = int(value, 16)
    changes = {}
    for time_ps, kind, value in records:
        if kind == "d" and time_ps in rising and time_ps > 0:
            time_ps += DATA_SKEW_PS
            if time_ps in rising:
                raise ValueError(f"a data change meets a rising clock edge at {time_ps} ps")
        changes.setdefault(time_ps, {})[kind] = value
    clocks = inputs = None
    last = 0
    with open(events_path, "w") as events:
        for time_ps in sorted(changes):
            clocks = changes[time_ps].get("c", clocks)
            inputs = changes[time_ps].get("d", inputs)
            events.write(f"{time_ps - last} {clocks} {inputs}\n")
            last = time_ps
    return len(changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench-list", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        print("FAIL no simulator command in SIMULATOR")
        return 1

    # NETLISTS
    modules = {}
    copies = []
    # Both levels' netlists may share a file name (repaired.v), so each copy
    # carries its place in the list.
    for index, path in enumerate(args.netlists):
        modules.update(read_netlist(path))
        copy = os.path.join(args.out, f"{index}_{os.path.basename(path)}")
        renamed = legal_copy(path, copy)
        if renamed:
            print(f"note: {renamed} instances in {path} share a net's name and are renamed for simulation")
        copies.append(os.path.abspath(copy))
    physical = os.path.join(args.out, "physical_cells.v")
    try:
        physical_models(modules, args.models, physical)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    top = modules[TOP]
    inputs = [(port, top.ports[port][1]) for port in top.port_order
              if top.ports[port][0] == "input" and port not in CLOCKS]
    with open(os.path.join(args.out, "stimulus_tb.sv"), "w") as text:
        text.write(recorder(inputs))
    with open(os.path.join(args.out, "replay_tb.sv"), "w") as text:
        text.write(replayer(top, inputs))

    # RTL RUNS
    faults = []
    windows = {}
    for name in args.runs:
        stimulus = os.path.abspath(os.path.join(args.out, f"{name}.stimulus"))
        command = simulator + ["-f", args.bench_list, os.path.join(args.out, "stimulus_tb.sv"), "--top",
                               "stimulus_tb", f"+test={name}", f"+period_ns={args.period_ns}",
                               f"+stimulus_file={stimulus}"]
        output, status = run_logged(command, os.path.join(args.out, f"{name}_rtl.log"), time_limit_s=RUN_LIMIT_S)
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M))
        passed = status == 0 and bool(re.search(r"^BENCH PASS$", output, re.M))
        if not passed or "power_from_ns" not in figures or "window_results" not in figures:
            faults.append(f"{name}: the RTL run gave no window (exit {status}), see {name}_rtl.log")
            continue
        from_ps = round(float(figures["power_from_ns"]) * 1000)
        to_ps = round(float(figures["power_to_ns"]) * 1000)
        try:
            count = replay_events(stimulus, os.path.join(args.out, f"{name}.events"), to_ps + 1000)
        except ValueError as error:
            faults.append(f"{name}: {error}")
            continue
        windows[name] = (from_ps, to_ps, int(figures["window_results"]))
        print(f"FIGURE activity_{name}_window_ns {(to_ps - from_ps) / 1000:.3f}")
        print(f"FIGURE activity_{name}_input_states {count}")
        print(f"FIGURE activity_{name}_rtl_window_results {figures['window_results']}")

    # BUILD
    # Only the netlists' nets are traced, and the power tool gives each net's
    # activity to its pins. The C++ is compiled without optimization, because
    # the runs are short and the build is long.
    with open(os.path.join(args.out, "trace.vlt"), "w") as control:
        control.write("`verilator_config\n")
        for path in args.models + [physical]:
            control.write(f'tracing_off -file "{os.path.abspath(path)}"\n')
    verilator = shlex.split(os.environ.get("VERILATOR", "verilator"))
    sources = [os.path.abspath(path) for path in args.models + [physical]] + copies
    sources.append(os.path.abspath(os.path.join(args.out, "replay_tb.sv")))
    build = verilator + ["--binary", "--timing", "--trace-vcd", "--trace-underscore", "-CFLAGS", "-O0",
                         "-j", os.environ.get("THREADS", "4"), "--top-module", "replay_tb", "-Wno-fatal",
                         "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                         "--Mdir", "obj", "-o", "replay", "trace.vlt"] + sources
    digest = build_digest(build, [os.path.join(args.out, "trace.vlt")] + sources)
    stamp = os.path.join(args.out, "obj", "stamp")
    if not build_is_current(stamp, digest):
        _, status = run_logged(build, os.path.join(args.out, "build.log"), args.out, BUILD_LIMIT_S)
        if status != 0:
            print(f"FAIL replay build (exit {status}), see {args.out}/build.log")
            return 1
        with open(stamp, "w") as stamp_file:
            stamp_file.write(digest + "\n")

    # REPLAYS
    # The netlist must give as many results in the window as the RTL did.
    binary = os.path.abspath(os.path.join(args.out, "obj", "replay"))
    for name, (from_ps, to_ps, rtl_results) in windows.items():
        dump = os.path.abspath(os.path.join(args.out, f"{name}.vcd"))
        command = [binary, "+verilator+rand+reset+2", "+verilator+seed+1",
                   f"+events={os.path.abspath(os.path.join(args.out, f'{name}.events'))}",
                   f"+dump_from_ps={from_ps}", f"+dump_to_ps={to_ps}", f"+dump_file={dump}"]
        output, status = run_logged(command, os.path.join(args.out, f"{name}_replay.log"), args.out, RUN_LIMIT_S)
        match = re.search(r"^FIGURE window_results (\d+)$", output, re.M)
        if status != 0 or not match or not re.search(r"^DUMP ", output, re.M) or not os.path.getsize(dump):
            faults.append(f"{name}: no activity dump, see {name}_replay.log")
            continue
        print(f"FIGURE activity_{name}_netlist_window_results {match.group(1)}")
        if int(match.group(1)) != rtl_results:
            faults.append(f"{name}: {match.group(1)} results from the netlist in the window, {rtl_results} from the RTL")
            continue
        with open(os.path.join(args.out, f"{name}.window"), "w") as window_file:
            window_file.write(f"{from_ps / 1000} {to_ps / 1000}\n")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print("FAIL gate-level activity")
        return 1
    print(f"PASS gate-level activity of {len(args.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
