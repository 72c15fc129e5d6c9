#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time

from scan_shift_netlist import read_headers

RESET_CYCLES = 8
SETTLE_CYCLES = 8
RUN_CYCLES = 200


def arguments():
    parser = argparse.ArgumentParser(description="reset a design from an unknown state and look for unknown control outputs")
    parser.add_argument("--design", help="design file whose list of RTL files is simulated")
    parser.add_argument("--netlist", nargs="+", help="gate netlists simulated instead of the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY in the file list")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
    parser.add_argument("--control", action="append", required=True, help="PORT@CLOCK, never unknown after release")
    parser.add_argument("--data", action="append", default=[], help="PORT@CLOCK/VALID, unknown only while VALID is low")
    parser.add_argument("--low-in-reset", default="", help="control outputs that must be low during reset")
    parser.add_argument("--high", default="", help="inputs held at 1, comma separated; other inputs are held at 0")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def sources(args):
    if args.netlist:
        return args.netlist
    with open(args.design) as handle:
        files = json.load(handle)["files"]
    replaced = dict(item.split("=", 1) for item in args.replace)
    missing = set(replaced) - set(files)
    if missing:
        raise ValueError(f"not in the file list: {', '.join(sorted(missing))}")
    return [replaced.get(path, path) for path in files]


def port_widths(paths, top):
    for path in paths:
        module = read_headers(path).get(top)
        if module:
            widths = {}
            for port, direction in module.ports.items():
                msb, lsb = module.ranges.get(port, (0, 0))
                widths[port] = (direction, abs(msb - lsb) + 1)
            return widths
    raise ValueError(f"no module {top} in {' '.join(paths)}")


def testbench(args, widths, clocks, outputs, release_ns, end_ns):
    high = {name for name in args.high.split(",") if name}
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for clock, period in clocks.items():
        lines.append(f"  logic {clock} = 1'b0;")
    for reset in args.reset:
        lines.append(f"  logic {reset} = 1'b0;")
    for port, (direction, width) in widths.items():
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {port};")
    lines.append("  integer trace;")
    lines.append("")
    for clock, period in clocks.items():
        lines.append(f"  always #{period / 2:.3f} {clock} = ~{clock};")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    connections = []
    for port, (direction, width) in widths.items():
        if port in clocks or port in args.reset or direction == "output":
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}({chr(39)}{1 if port in high else 0})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    trace = $fopen("trace.txt", "w");')
    lines.append(f"    #{release_ns:.3f};")
    for reset in args.reset:
        lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    #{end_ns - release_ns:.3f};")
    lines.append('    $fwrite(trace, "end\\n");')
    lines.append("    $fclose(trace);")
    lines.append("    $finish;")
    lines.append("  end")
    # outputs are sampled mid-cycle, half a period after the edge that launches them
    for clock in clocks:
        ports = [port for port, domain in outputs if domain == clock]
        if not ports:
            continue
        formats = " ".join("%b" for _ in ports)
        lines.append("")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f'    $fwrite(trace, "{clock} %0t {formats}\\n", $realtime, {", ".join(ports)});')
        lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def known(value):
    return value.strip("01") == ""


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    clocks = {}
    for item in args.clock:
        port, period = item.split("=")
        clocks[port] = float(period)
    controls = [tuple(item.split("@")) for item in args.control]
    data = []
    for item in args.data:
        port, rest = item.split("@")
        domain, valid = rest.split("/")
        data.append((port, domain, valid))
    outputs = controls + [(port, domain) for port, domain, _ in data]
    low_in_reset = {name for name in args.low_in_reset.split(",") if name}

    try:
        files = sources(args)
        widths = port_widths(files, args.top)
        for port, domain in outputs:
            if port not in widths or domain not in clocks:
                raise ValueError(f"{port}@{domain}: no such output or clock")
    except (OSError, ValueError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1

    slowest = max(clocks.values())
    release_ns = RESET_CYCLES * slowest + 0.3
    end_ns = release_ns + RUN_CYCLES * slowest
    with open(os.path.join(args.out, "reset_x_tb.sv"), "w") as handle:
        handle.write(testbench(args, widths, clocks, outputs, release_ns, end_ns))
    listing = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(listing, "w") as handle:
        handle.write(os.path.abspath(os.path.join(args.out, "reset_x_tb.sv")) + "\n")
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
        for path in args.models:
            handle.write(f"-v {os.path.abspath(path)}\n")

    trace = os.path.join(args.out, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    command = args.simulator.format(files=listing, top="reset_x_tb")
    start = time.monotonic()
    with open(os.path.join(args.out, "simulation.log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(command), cwd=args.out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
    seconds = time.monotonic() - start

    samples = {clock: [] for clock in clocks}
    complete = False
    if os.path.exists(trace):
        with open(trace) as handle:
            for line in handle:
                words = line.split()
                if words == ["end"]:
                    complete = True
                elif words and words[0] in samples:
                    samples[words[0]].append((float(words[1]) / 1000.0, words[2:]))
    if status != 0 or not complete:
        print(f"cannot run: simulator ended with {status}, see {args.out}/simulation.log")
        print("FAIL")
        return 1

    digest = hashlib.sha256()
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    print(f"input {' '.join(files) if args.netlist else args.design + f' ({len(files)} files)'}"
          f"  sha256 {digest.hexdigest()[:12]}")

    failed = 0
    for clock, period in clocks.items():
        ports = [port for port, domain in outputs if domain == clock]
        settled_from = release_ns + SETTLE_CYCLES * period
        for index, port in enumerate(ports):
            during = [values[index] for t, values in samples[clock] if t < release_ns]
            after = [(t, values) for t, values in samples[clock] if t > release_ns]
            judged = [values for t, values in after if t >= settled_from]
            if not during or not judged:
                print(f"{port:16s} {clock:9s} not sampled  FAIL")
                failed += 1
                continue
            last = after[-1][1][index]
            if port in dict(controls):
                unknown_at = [t for t, values in after if not known(values[index])]
                if not unknown_at:
                    known_from = "at release"
                elif unknown_at[-1] == after[-1][0]:
                    known_from = "never"
                else:
                    known_from = f"{(unknown_at[-1] - release_ns) / period + 1:.1f} cycles after release"
                problems = []
                unknown = sum(1 for values in judged if not known(values[index]))
                if unknown:
                    problems.append(f"unknown in {unknown} of {len(judged)} samples from cycle {SETTLE_CYCLES}")
                if port in low_in_reset:
                    raised = sum(1 for value in during[2:] if value != "0")
                    if raised:
                        problems.append(f"not low in {raised} samples of reset")
                failed += bool(problems)
                print(f"{port:16s} {clock:9s} in reset {during[-1]}  known {known_from}  last {last}  "
                      + ("FAIL " + ", ".join(problems) if problems else "PASS"))
            else:
                valid = next(v for p, d, v in data if p == port)
                if valid not in ports:
                    print(f"{port:16s} {clock:9s} its valid {valid} is not sampled on {clock}  FAIL")
                    failed += 1
                    continue
                flag = ports.index(valid)
                bad = sum(1 for values in judged if values[flag] == "1" and not known(values[index]))
                unknown_bits = sum(1 for bit in last if bit not in "01")
                failed += bool(bad)
                print(f"{port:16s} {clock:9s} data, {unknown_bits} of {len(last)} bits unknown at the end, "
                      f"unknown in {bad} samples with {valid} high  " + ("FAIL" if bad else "PASS"))

    print(f"{args.top}: resets released at {release_ns:.1f} ns, run to {end_ns:.1f} ns, simulation {seconds:.1f} s")
    print("PASS" if failed == 0 else f"FAIL ({failed} of {len(outputs)} outputs)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
