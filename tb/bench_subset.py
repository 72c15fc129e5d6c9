#!/usr/bin/env python3
"""Writes a sign-off configuration whose bench makes only some of the design's runs."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration to copy, such as signoff/vdec.toml")
    parser.add_argument("--runs", required=True,
                        help="runs to keep, by plusargs with spaces between entries (+test=corrupt)")
    parser.add_argument("--out", required=True, help="folder for the configuration and its design file")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    match = re.search(r'^design\s*=\s*"([^"]+)"', text, re.MULTILINE)
    if not match:
        print("FAIL %s names no design file" % args.config)
        return 1
    with open(match.group(1)) as handle:
        design = json.load(handle)

    wanted = args.runs.split()
    runs = design["bench"]["plusargs"]
    missing = [run for run in wanted if run not in runs]
    if missing or not wanted:
        print("FAIL runs not in %s: %s" % (match.group(1), " ".join(missing) or "none given"))
        return 1
    design["bench"]["plusargs"] = [run for run in runs if run in wanted]

    os.makedirs(args.out, exist_ok=True)
    design_path = os.path.join(args.out, os.path.basename(match.group(1)))
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    config_path = os.path.join(args.out, os.path.basename(args.config))
    with open(config_path, "w") as handle:
        handle.write(text[:match.start(1)] + design_path + text[match.end(1):])

    for run in design["bench"]["plusargs"]:
        print("run %s" % run)
    print("wrote %s with %d of %d runs" % (config_path, len(design["bench"]["plusargs"]), len(runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
