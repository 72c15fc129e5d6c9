#!/usr/bin/env python3
import argparse
import re
import sys

# each macro master setting of the floorplan and the halo that goes with it
HALOS = [("sram_master", "sram_halo"), ("fifo_master", "fifo_halo"), ("partition_master", "partition_halo")]
CHANNEL_LIMIT = 40.0
CHANNEL_PLAN = 36.0


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_layout(path):
    layout = {"design": None, "core": None, "rows": [], "cells": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "design":
                layout["design"] = fields[1]
            elif fields[0] == "core":
                layout["core"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "row":
                layout["rows"].append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "cell":
                layout["cells"].append((fields[1], fields[2], fields[3], fields[4],
                                        tuple(float(value) for value in fields[5:9])))
    if layout["design"] is None or layout["core"] is None or not layout["cells"]:
        raise Unreadable(f"{path} holds no design, core or cells")
    return layout


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    """Area covered by axis-parallel boxes, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        covered += height * (right - left)
    return covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell table of one level")
    parser.add_argument("--settings", required=True, help="floorplan settings of the level")
    parser.add_argument("--target", type=float, help="planned utilization, percent")
    parser.add_argument("--above", type=float, default=3.0, help="allowed excess over the target, percent")
    parser.add_argument("--below", type=float, default=10.0, help="allowed shortfall under the target, percent")
    options = parser.parse_args()
    try:
        layout = read_layout(options.cells)
        settings = read_settings(options.settings)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"ERROR {options.cells}: {error}")
        return 2

    design = layout["design"]
    core = layout["core"]
    halos = {}
    for master_key, halo_key in HALOS:
        if master_key in settings:
            halos[settings[master_key]] = float(settings.get(halo_key, "nan"))
    misses = 0

    cell_area = 0.0
    keep_outs = []
    partitions = []
    for name, master, kind, status, box in layout["cells"]:
        if kind == "BLOCK":
            halo = halos.get(master)
            if halo is None or halo != halo:
                print(f"FAIL  {design}  macro         {name} ({master}) has no halo in {options.settings}")
                misses += 1
                continue
            keep_outs.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                              min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
            if master == settings.get("partition_master"):
                partitions.append((name, box))
        elif kind.startswith("CORE") and kind != "CORE_SPACER":
            cell_area += area(box)

    # utilization over the core less macros and halos
    core_area = area(core)
    blocked = union_area(keep_outs)
    free = core_area - blocked
    if free <= 0 or cell_area <= 0:
        print(f"ERROR {options.cells}: no free core or no cells")
        return 2
    share = 100 * cell_area / free
    print(f"INFO  {design}  core          {core_area:.0f} um2, {len(keep_outs)} macros with halos {blocked:.0f} um2")
    print(f"INFO  {design}  cells         {cell_area:.0f} um2 without fill")
    rows = sum(area(row) for row in layout["rows"])
    if rows > 0:
        print(f"INFO  {design}  over rows     {100 * cell_area / rows:.1f}% of {rows:.0f} um2 of rows")
    if options.target is None:
        print(f"INFO  {design}  utilization   {share:.1f}% of {free:.0f} um2")
    else:
        low, high = options.target - options.below, options.target + options.above
        good = low <= share <= high
        misses += not good
        print(f"{'PASS' if good else 'FAIL'}  {design}  utilization   {share:.1f}% of {free:.0f} um2 "
              f"(target {options.target:g}%, allowed {low:g} to {high:g}%)")

    # channels between neighbouring partitions, west to east
    partitions.sort(key=lambda item: item[1][0])
    for (west, west_box), (east, east_box) in zip(partitions, partitions[1:]):
        width = east_box[0] - west_box[2]
        facing = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
        good = 0 < width < CHANNEL_LIMIT and facing > 0
        misses += not good
        plan = "within" if width <= CHANNEL_PLAN else "above"
        print(f"{'PASS' if good else 'FAIL'}  {design}  channel       {west} to {east} {width:.2f} um wide along {facing:.1f} um "
              f"(limit {CHANNEL_LIMIT:g} um, {plan} the plain channel of {CHANNEL_PLAN:g} um)")
    if partitions:
        sides = {"west": partitions[0][1][0] - core[0], "east": core[2] - partitions[-1][1][2],
                 "south": min(box[1] for _, box in partitions) - core[1],
                 "north": core[3] - max(box[3] for _, box in partitions)}
        for side, distance in sides.items():
            print(f"INFO  {design}  core edge     {side} of the row: {distance:.2f} um")

    print(f"utilization: {'met' if not misses else f'{misses} missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
