#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch

# hold repair names each cell it adds holdN, inside the hierarchy of the pin it serves
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]
DELAY_MASTERS = ["sg13g2_dlygate*"]
LIMIT_PCT = 10.0


class Unreadable(Exception):
    pass


def read_cells(path):
    cells = []
    design = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "cell":
                name, master, kind, status = fields[1:5]
                x0, y0, x1, y1 = (float(value) for value in fields[5:9])
                cells.append((name, master, kind, status, (x1 - x0) * (y1 - y0)))
    if design is None or not cells:
        raise Unreadable(f"{path} holds no design or no cells")
    return design, cells


def classify(name, master, kind):
    """One class a cell: macro, fill, delay, hold, standard, or None when it cannot be classed."""
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_SPACER":
        return "fill"
    if not kind.startswith("CORE"):
        return None
    if any(fnmatch(master, pattern) for pattern in DELAY_MASTERS):
        return "delay"
    if HOLD_NAME.search(name):
        return "hold" if any(fnmatch(master, pattern) for pattern in HOLD_MASTERS) else None
    return "standard"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell table of one level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="hold and delay cells, percent of cell area")
    options = parser.parse_args()
    try:
        design, cells = read_cells(options.cells)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"ERROR {options.cells}: {error}")
        return 2

    count = {}
    area = {}
    unclassed = []
    hold_named_delay = 0.0
    for name, master, kind, status, cell_area in cells:
        group = classify(name, master, kind)
        if group is None:
            unclassed.append(f"{name} ({master}, {kind})")
            continue
        count[group] = count.get(group, 0) + 1
        area[group] = area.get(group, 0.0) + cell_area
        if group == "delay" and HOLD_NAME.search(name):
            hold_named_delay += cell_area

    # standard-cell area of the level: every placed core cell but fill
    cell_area = sum(area.get(group, 0.0) for group in ("standard", "hold", "delay"))
    if cell_area <= 0:
        print(f"ERROR {options.cells}: no standard cells")
        return 2

    def share(group):
        return f"{count.get(group, 0):7d} cells {area.get(group, 0.0):11.1f} um2 {100 * area.get(group, 0.0) / cell_area:6.2f}%"

    print(f"INFO  {design}  standard cells  {share('standard')} (other than hold and delay cells)")
    print(f"INFO  {design}  hold buffers    {share('hold')}")
    print(f"INFO  {design}  delay cells     {share('delay')}, {hold_named_delay:.1f} um2 of them added by hold repair")
    print(f"INFO  {design}  cell area       {cell_area:.1f} um2 without fill ({count.get('fill', 0)} fill cells) "
          f"and {count.get('macro', 0)} macros")
    for text in unclassed:
        print(f"FAIL  {design}  unclassed       {text}")

    held = area.get("hold", 0.0) + area.get("delay", 0.0)
    held_pct = 100 * held / cell_area
    good = held_pct <= options.limit
    print(f"{'PASS' if good else 'FAIL'}  {design}  hold and delay  {held:.1f} um2, {held_pct:.2f}% of cell area "
          f"(limit {options.limit:g}%)")
    misses = (not good) + len(unclassed)
    print(f"hold area: {'met' if not misses else f'{misses} missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
