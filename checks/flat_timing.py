#!/usr/bin/env python3
import argparse
import functools
import hashlib
import os
import re
import sys

SIDES = {"max": "setup", "min": "hold"}
WORST_COUNT = 10
LISTED_NETS = 50
SUMMARY_LINE = re.compile(r"^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?\d+\.\d+)$")

verdicts = []


def judge(passed, item, text):
    verdicts.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {text}")


def paths(text):
    found = []
    for line in text.splitlines():
        match = SUMMARY_LINE.match(line.strip())
        if match:
            found.append((float(match.group(3)), match.group(1), match.group(2)))
    return sorted(found)


@functools.cache
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def inputs(folder):
    files = []
    with open(os.path.join(folder, "inputs.tsv")) as stream:
        for line in stream:
            for path in line.split("\t")[1].split():
                if path not in files:
                    files.append(path)
    return ", ".join(f"{path} {digest(path)}" for path in files)


def session(folder):
    with open(os.path.join(folder, "done")) as stream:
        design, mode, corner, *_ = stream.read().split()
    label = f"{mode}/{corner}"
    print(f"session  {design} {label}  inputs: {inputs(folder)}")

    # parasitics
    unloaded = []
    missing = 0
    with open(os.path.join(folder, "parasitics.tsv")) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "driver":
                continue
            kind, driver, net, loads = fields[1:]
            if kind == "unannotated" and loads == "0":
                unloaded.append(driver)
                continue
            missing += 1
            if missing <= LISTED_NETS:
                judge(False, f"parasitics/{label}", f"net {net} (driver {driver}, {loads} loads) is {kind}")
    for driver in unloaded[:LISTED_NETS]:
        print(f"note  parasitics/{label}  {driver} drives no load and has no parasitics")
    if missing > LISTED_NETS:
        judge(False, f"parasitics/{label}", f"{missing} loaded nets lack parasitics in all, {LISTED_NETS} listed")
    if len(unloaded) > LISTED_NETS:
        print(f"note  parasitics/{label}  {len(unloaded)} unloaded drivers in all, {LISTED_NETS} listed")
    if not missing:
        judge(True, f"parasitics/{label}", f"every loaded net annotated, {len(unloaded)} unloaded drivers")

    # slack
    with open(os.path.join(folder, "summary.tsv")) as stream:
        for line in stream:
            side, worst, tns, failing = line.split()
            judge(float(worst) >= 0, f"{SIDES[side]}/{label}",
                  f"worst {float(worst):+.3f} ns  tns {float(tns):.3f} ns  {failing} failing endpoints")
    for side, check in SIDES.items():
        with open(os.path.join(folder, f"worst_{side}.txt")) as stream:
            for slack, start, end in paths(stream.read())[:WORST_COUNT]:
                print(f"path  {check}/{label}  {slack:+.3f}  {start} -> {end}")

    # boundary classes
    with open(os.path.join(folder, "boundary.txt")) as stream:
        blocks = re.split(r"^class\t", stream.read(), flags=re.M)[1:]
    for block in blocks:
        header, _, body = block.partition("\n")
        name, side = header.rsplit("\t", 1)
        item = f"boundary/{label}/{name}/{SIDES[side]}"
        found = paths(body)
        if not found:
            print(f"note  {item}  no timed path")
            continue
        slack, start, end = found[0]
        judge(slack >= 0, item, f"worst {slack:+.3f} ns  {start} -> {end}  ({len(found)} listed)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    for folder in args.sessions:
        try:
            session(folder)
        except (OSError, ValueError, KeyError) as error:
            judge(False, f"session/{folder}", f"cannot read the session: {error}")

    failed = verdicts.count(False)
    if failed:
        print(f"flat timing: FAIL ({failed} of {len(verdicts)} items, {len(args.sessions)} sessions)")
        sys.exit(1)
    print(f"flat timing: PASS ({len(verdicts)} items, {len(args.sessions)} sessions)")


if __name__ == "__main__":
    main()
