#!/usr/bin/env python3
"""Standard cells and their area under each instance of the top module of a hierarchical netlist."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_cell_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def count(module, modules, areas, cache):
    if module in cache:
        return cache[module]
    cells = 0
    area = 0.0
    macros = 0
    for master, _ in modules.get(module, []):
        if master in modules:
            sub_cells, sub_area, sub_macros = count(master, modules, areas, cache)
            cells += sub_cells
            area += sub_area
            macros += sub_macros
        elif master in areas:
            cells += 1
            area += areas[master]
        else:
            macros += 1
    cache[module] = (cells, area, macros)
    return cache[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="standard-cell Liberty")
    args = parser.parse_args()

    areas = read_cell_areas(args.lib)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")

    cache = {}
    rows = []
    own_cells = 0
    own_area = 0.0
    for master, name in modules[args.top]:
        if master in modules:
            cells, area, macros = count(master, modules, areas, cache)
            rows.append((name, master, cells, area, macros))
            for sub_master, sub_name in modules[master]:
                if sub_master in modules:
                    cells, area, macros = count(sub_master, modules, areas, cache)
                    if cells > 0:
                        rows.append((f"{name}/{sub_name}", sub_master, cells, area, macros))
        elif master in areas:
            own_cells += 1
            own_area += areas[master]
        else:
            rows.append((name, master, 0, 0.0, 1))
    rows.sort()
    rows.append(("(top)", args.top, own_cells, own_area, 0))

    print(f"{'instance':<32} {'module':<32} {'cells':>8} {'area_um2':>11} {'macros':>6}")
    for name, master, cells, area, macros in rows:
        print(f"{name:<32} {master:<32} {cells:>8} {area:>11.0f} {macros:>6}")
    units = [row for row in rows if "/" not in row[0]]
    total_cells = sum(row[2] for row in units)
    total_area = sum(row[3] for row in units)
    total_macros = sum(row[4] for row in units)
    print(f"{'total':<32} {'':<32} {total_cells:>8} {total_area:>11.0f} {total_macros:>6}")


if __name__ == "__main__":
    main()
