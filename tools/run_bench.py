#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run the top-level testbench in Poppy, once per plusargs entry.")
parser.add_argument("tests", nargs="*", help="run only these tests (the value of +test=)")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/tb/poppy")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--extra", action="append", default=[], help="another plusarg or option for every run")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
period = design["clocks"][0]["period_ns"]

# kit cells sit behind the wrappers, so their models come in as libraries
sources = [
    "-v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "-v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
for macro in design.get("macros", []):
    model = macro.get("model")
    if model:
        sources += ["-v", os.path.expandvars(model)]

# the sram views wrap a shared behavioural core
sram = f"{kit}/sg13g2_sram/verilog"
sources += ["-v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            "-v", f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
sources += design["files"] + bench["files"]
for folder in design.get("inc", []) + bench.get("inc", []):
    sources.append(f"+incdir+{folder}")

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "files.f"), "w") as handle:
    handle.write("\n".join(sources) + "\n")

runs = bench["plusargs"]
if args.tests:
    runs = [entry for entry in runs if entry.split()[0].split("=", 1)[-1] in args.tests]
    if not runs:
        sys.exit(f"no plusargs entry matches {args.tests}")

passed = 0
failed = 0
for entry in runs:
    name = entry.lstrip("+").replace(" +", ",")
    log = os.path.join(args.out, "".join(c if c.isalnum() else "_" for c in name) + ".log")
    # the sram models carry timing checks that zero-delay rtl trips on every edge
    command = ["poppy", "sim", "-f", os.path.join(args.out, "files.f"), "--top", bench["top"],
               "-nospecify", "--threads", str(args.threads), "--build-threads", str(args.threads),
               "--seed", str(args.seed)] + entry.split() + args.extra + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {args.timeout} s\n"
        code = -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    good = (code == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
            and not any(line.startswith("BENCH FAIL") for line in bench_lines))
    figures = [line for line in lines if line.startswith("FIGURE ")]
    verdict = "pass" if good else "FAIL"
    print(f"{verdict}  {name:<22} {seconds:7.1f} s  {' '.join(figures)}")
    if not good:
        for line in [line for line in lines if "FAIL" in line or "Error" in line or "error" in line][:6]:
            print(f"      {line}")
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
