#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import shlex
import subprocess
import sys
import time

import numpy

from scan_shift_trace import read_report, trace_design

PERIOD_NS = 40
STROBE_NS = 19


def arguments():
    parser = argparse.ArgumentParser(description="shift every scan chain of a routed netlist and compare each output with its input")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="stitch report of this level")
    parser.add_argument("--partition", help="netlist of the partition that the top instantiates")
    parser.add_argument("--partition-report", help="stitch report of the partition")
    parser.add_argument("--clock", required=True, help="port that carries the scan clock in shift")
    parser.add_argument("--hold-high", default="", help="inputs the tester holds at 1, comma separated")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--enable-lead", type=int, default=PERIOD_NS,
                        help="ns from the scan_en change to the first scan clock edge")
    return parser.parse_args()


def patterns(count, longest, seed):
    runs = []
    width = 1
    while width <= 256:
        runs += [0] * width + [1] * width
        width *= 2
    length = 2 * longest + len(runs)
    rows = []
    for k in range(count):
        generator = random.Random(seed * 1000 + k)
        phase = runs if k % 2 == 0 else [1 - b for b in runs]
        head = [generator.getrandbits(1) for _ in range(longest)]
        tail = [generator.getrandbits(1) for _ in range(length - longest - len(runs))]
        rows.append(head + phase + tail)
    return numpy.array(rows, dtype=numpy.int8)


def testbench(module, args, count, cycles):
    held_high = {name for name in args.hold_high.split(",") if name}
    connections = []
    for port, direction in module.ports.items():
        if port == args.clock:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port == "scan_en":
            value = "scan_en"
        elif port == "scan_mode" or port in held_high:
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic scan_en = 1'b0;
  realtime enable_changed = 0;
  logic [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] pattern [{cycles}];
  logic [{count - 1}:0] previous;
  integer changes_low [{count}];
  integer changes_high [{count}];
  integer samples;

  {args.top} dut (
{ports}
  );

  // a latch that adds no cycle changes its output while the clock is low
  initial begin
    previous = 'x;
    for (int k = 0; k < {count}; k++) begin
      changes_low[k] = 0;
      changes_high[k] = 0;
    end
  end

  always @(scan_out) begin
    for (int k = 0; k < {count}; k++) begin
      if (scan_out[k] !== previous[k]) begin
        if (clock) changes_high[k]++;
        else changes_low[k]++;
      end
    end
    previous = scan_out;
  end

  // the tester leaves an idle period after each scan_en change, which the
  // shift constraints take as a multicycle path
  always @(scan_en) enable_changed = $realtime;

  always @(posedge clock) begin
    if ($realtime - enable_changed < {PERIOD_NS}) begin
      $error("scan_en changed %0.1f ns before a scan clock edge", $realtime - enable_changed);
    end
  end

  // inputs change on the falling edge and outputs are strobed just before the rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    samples = $fopen("samples.txt", "w");
    scan_in = pattern[0];
    #{PERIOD_NS} scan_en = 1'b1;
    #{args.enable_lead};
    for (int i = 0; i < {cycles}; i++) begin
      #{STROBE_NS};
      $fwrite(samples, "%b\\n", scan_out);
      #{PERIOD_NS // 2 - STROBE_NS} clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
      if (i + 1 < {cycles}) scan_in = pattern[i + 1];
    end
    for (int k = 0; k < {count}; k++) begin
      $fwrite(samples, "changes %0d %0d %0d\\n", k, changes_low[k], changes_high[k]);
    end
    $fwrite(samples, "end\\n");
    $fclose(samples);
    $finish;
  end
endmodule
"""


def simulate(args, sources, out):
    files = os.path.abspath(os.path.join(out, "files.f"))
    with open(files, "w") as handle:
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")
        for path in args.models:
            handle.write(f"-v {os.path.abspath(path)}\n")
    command = args.simulator.format(files=files, top="scan_shift_tb")
    start = time.monotonic()
    with open(os.path.join(out, "simulation.log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(command), cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
    return status, time.monotonic() - start


def read_samples(path, count):
    rows = []
    changes = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "changes":
                changes[int(words[1])] = (int(words[2]), int(words[3]))
            elif words[0] == "end":
                complete = True
            else:
                rows.append(words[0][::-1])
    values = numpy.full((count, len(rows)), -1, dtype=numpy.int8)
    for j, row in enumerate(rows):
        for k, bit in enumerate(row[:count]):
            if bit in "01":
                values[k, j] = int(bit)
    return values, changes, complete


def compare(seen, sent, lag):
    window = min(len(sent), seen.shape[0] - lag)
    if window <= 0:
        return None, 0
    return int(numpy.count_nonzero(seen[lag:lag + window] != sent[:window])), window


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)

    try:
        partition_netlists = [args.partition] if args.partition else []
        module, chains, partitions = trace_design(args.netlist, args.top, args.models, partition_netlists)
        expected = read_report(args.report)
        segment_lengths = read_report(args.partition_report) if args.partition else {}
    except (OSError, ValueError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1

    # the top's report counts only its own flops, and each partition instance adds its segment k
    count = len(chains)
    instances = sum(1 for instance in module.instances if instance.cell in partitions)
    for k in range(count):
        if k not in expected or (args.partition and k not in segment_lengths):
            print(f"cannot run: no stitch report line for chain {k}")
            print("FAIL")
            return 1
        expected[k] += instances * segment_lengths.get(k, 0)
    longest = max(max(expected.values()), max(c.length for c in chains.values()))

    sent = patterns(count, longest, args.seed)
    cycles = sent.shape[1] + longest + 64
    with open(os.path.join(args.out, "pattern.txt"), "w") as handle:
        for j in range(cycles):
            word = "".join(str(sent[k, j]) if j < sent.shape[1] else "0" for k in reversed(range(count)))
            handle.write(word + "\n")
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(module, args, count, cycles))

    sources = [os.path.join(args.out, "scan_shift_tb.sv"), args.netlist] + partition_netlists
    status, seconds = simulate(args, sources, args.out)
    samples = os.path.join(args.out, "samples.txt")
    if status != 0 or not os.path.exists(samples):
        print(f"cannot run: simulator ended with {status}, see {args.out}/simulation.log")
        print("FAIL")
        return 1
    seen, changes, complete = read_samples(samples, count)
    if not complete or seen.shape[1] != cycles:
        print(f"cannot run: {seen.shape[1]} of {cycles} samples written, see {args.out}/simulation.log")
        print("FAIL")
        return 1

    for path in [args.netlist, args.report] + partition_netlists + ([args.partition_report] if args.partition else []):
        with open(path, "rb") as handle:
            print(f"input {path}  sha256 {hashlib.sha256(handle.read()).hexdigest()[:12]}")

    failed = 0
    for k in range(count):
        chain = chains[k]
        wanted = sent[k] ^ (chain.inversions % 2)
        mismatches, window = compare(seen[k], wanted, expected[k])
        best = None
        for lag in range(0, longest + 64):
            wrong, compared = compare(seen[k], wanted, lag)
            if wrong == 0 and compared >= sent.shape[1] - 64:
                best = lag
                break
        # a latch open on the low phase changes the port after the falling edge, a flop after the rising edge
        low, high = changes.get(k, (0, 0))
        phase_good = (chain.end == "low latch" and high == 0) or (chain.end == "flop" and low == 0)
        netlist = "broken" if chain.error else str(chain.length)
        crossed = [f"{name} segment {segment}" for name, segment, _ in chain.segments if segment != k]
        good = (chain.error is None and chain.start == f"scan_in[{k}]" and not crossed and chain.length == expected[k]
                and best == expected[k] and mismatches == 0 and phase_good)
        failed += not good
        print(f"chain {k}  expected {expected[k]}  netlist {netlist}  seen {best if best is not None else 'none'}"
              f"  mismatches {mismatches} of {window}  ends in a {chain.end}, changes low {low} high {high}"
              f"  {'PASS' if good else 'FAIL'}")
        if chain.error:
            print(f"  netlist trace: {chain.error}")
        elif chain.start != f"scan_in[{k}]":
            print(f"  netlist trace: scan_out[{k}] comes from {chain.start}")
        if crossed:
            print(f"  netlist trace: passes {', '.join(crossed)}")

    latches = [low for c in chains.values() for _, low in c.latches]
    print(f"{args.top}: {count} chains, {cycles} shift cycles, {len(latches)} lockup latches on the traced paths "
          f"({sum(latches)} open while the clock is low), simulation {seconds:.1f} s")
    print("PASS" if failed == 0 else f"FAIL ({failed} of {count} chains)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
