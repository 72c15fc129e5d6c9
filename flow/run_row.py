#!/usr/bin/env python3
"""Print one row of runs/runs.csv from the reports of a placed level."""

import argparse
import os
import re
import sys

FIELDS = ["run", "commit", "level", "stage", "cells", "area_um2", "utilization_pct",
          "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "note"]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"run_row: missing {path}")
    with open(path) as handle:
        return handle.read()


def figure(pattern, text, path):
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"run_row: no match for {pattern!r} in {path}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of one level, such as build/vdec_stripe")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--header", action="store_true")
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.build))
    slack_path = os.path.join(args.build, "reports", "5_place_slack.txt")
    slack = read(slack_path)
    area_path = os.path.join(args.build, "reports", "5_place_area.txt")
    area = read(area_path)

    row = {
        "run": args.run,
        "commit": args.commit,
        "level": level,
        "stage": "placed",
        "cells": figure(r"(?m)^cells (\d+)", area, area_path),
        "area_um2": figure(r"(?m)^cell_area_um2 (\d+)", area, area_path),
        "utilization_pct": figure(r"(?m)^utilization_pct (\S+)", area, area_path),
        "wns_ns": figure(r"worst slack max (\S+)", slack, slack_path),
        "tns_ns": figure(r"tns max (\S+)", slack, slack_path),
        "hold_ns": figure(r"worst slack min (\S+)", slack, slack_path),
        "overflow": "not routed",
        "drc": "not routed",
        "note": args.note,
    }
    if args.header:
        print(",".join(FIELDS))
    print(",".join(f'"{row[name]}"' if "," in row[name] else row[name] for name in FIELDS))


if __name__ == "__main__":
    main()
