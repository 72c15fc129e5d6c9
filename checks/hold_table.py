#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from hold_area import Unreadable, classify, read_cells

CLASSES = ["crossing", "sram", "shift", "port", "other"]
TITLES = {"crossing": "domain crossing", "sram": "SRAM pin", "shift": "scan shift", "port": "port",
          "other": "other", "untraced": "untraced"}
CORNERS = ["slow", "typ", "fast"]
# a hold cell that serves pins of several classes is counted in the first of these
AREA_ORDER = ["sram", "port", "crossing", "shift"]
# the clock tree stage delays the scan_clk branches so that the three trees meet in
# shift, which is how the crossings between them keep hold there
SHIFT_BRANCH = re.compile(r"_shift_delay\d*$")
MODES = ["func", "shift"]
SCAN_PINS = {"SCD", "SCE"}


def plain(name):
    """The layout escapes brackets in instance names, and the timer does not."""
    return name.replace("\\", "")


def read_paths(path):
    """One timer session: its paths, the clock of each register and the loads of each buffer."""
    paths = []
    registers = {}
    loads = {}
    header = {}
    ended = False
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("mode", "corner"):
                header[fields[0]] = fields[1]
            elif fields[0] in ("path", "pair"):
                paths.append({
                    "kind": fields[0], "role": fields[1], "slack": float(fields[2]),
                    "end": fields[3], "end_instance": fields[4], "end_master": fields[5], "end_pin": fields[6],
                    "start": fields[7], "start_instance": fields[8], "start_master": fields[9],
                    "start_port": fields[10] == "1", "start_clock": fields[11], "end_clock": fields[12]})
            elif fields[0] == "register":
                registers.setdefault(fields[1], set()).add(fields[2])
            elif fields[0] == "loads":
                loads[plain(fields[1])] = [plain(name) for name in fields[2].split()]
            elif fields[0] == "end":
                ended = True
    if not ended or "mode" not in header:
        raise Unreadable(f"{path} is cut short")
    if not paths:
        raise Unreadable(f"{path} holds no hold paths, so the constraints did not take")
    return header, paths, registers, loads


def classes_of(path, mode, domains, options):
    """Every class that a path belongs to; a path may be in several."""
    found = []

    # scan shift: endpoints on scan data pins, on the lockup latches that feed them, on a partition's
    # scan inputs or on the scan output ports, in either mode
    scan = path["end_pin"] == "SCD" \
        or any(fnmatch(path["end_master"], pattern) for pattern in options.lockup) and path["end_pin"] == "D" \
        or path["end_master"] in options.partition and fnmatch(path["end_pin"], "scan_in*") \
        or path["end_master"] == "port" and fnmatch(path["end"], "scan_out*")

    # domain crossing: the functional clocks of start and end differ, or the path ends on a reset
    # synchronizer's first stage at a pin other than its scan pins
    if mode == "func" or path["kind"] == "pair":
        start_domain = {path["start_clock"]} - {"-"}
        end_domain = {path["end_clock"]} - {"-"}
    else:
        start_domain = domains.get(path["start_instance"], set())
        end_domain = domains.get(path["end_instance"], set())
    if start_domain and end_domain and not start_domain & end_domain:
        found.append("crossing")
    elif path["end_pin"] not in SCAN_PINS and any(fnmatch(path["end_instance"], pattern) for pattern in options.first_stage):
        found.append("crossing")

    # SRAM pin: the endpoint is an input pin of an SRAM
    if any(fnmatch(path["end_master"], pattern) for pattern in options.sram):
        found.append("sram")

    if scan:
        found.append("shift")

    # port: paths from an input port or to an output port
    if path["start_port"] or path["end_master"] == "port":
        found.append("port")
    return found or ["other"]


def hold_cells(cells_path):
    design, cells = read_cells(cells_path)
    area = {"hold": 0.0, "delay": 0.0, "standard": 0.0}
    held = {}
    for name, master, kind, status, cell_area in cells:
        group = classify(name, master, kind)
        if group is None:
            raise Unreadable(f"{name} ({master}) cannot be classed")
        if group in area:
            area[group] += cell_area
        if group in ("hold", "delay"):
            held[plain(name)] = (group, cell_area)
    total = sum(area.values())
    return design, area["hold"] + area["delay"], 100 * (area["hold"] + area["delay"]) / total, area, held, total


def served_pins(name, loads, seen):
    """The pins at the end of a chain of hold cells, followed through the buffers and delay cells it drives."""
    pins = []
    for pin in loads[name]:
        instance = pin.rpartition("/")[0]
        if instance in loads:
            if instance not in seen:
                seen.add(instance)
                pins += served_pins(instance, loads, seen)
        else:
            pins.append(pin)
    return pins


def area_by_class(held, loads, end_classes):
    """Each hold cell counts once, in the first class of AREA_ORDER that a pin it serves belongs to."""
    area = {}
    for name, (group, cell_area) in held.items():
        if SHIFT_BRANCH.search(name):
            owner = "crossing"
        elif name not in loads:
            owner = "untraced"
        else:
            found = set()
            for pin in served_pins(name, loads, {name}):
                found |= end_classes.get(pin, set())
            owner = next((kind for kind in AREA_ORDER if kind in found), "other")
        entry = area.setdefault(owner, {"hold": 0.0, "delay": 0.0, "cells": 0})
        entry[group] += cell_area
        entry["cells"] += 1
    return area


def rst_table(head, body):
    widths = [max(len(line[index]) for line in [head] + body) for index in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell table of the timed layout")
    parser.add_argument("--paths", required=True, help="folder of the session files, CORNER_MODE.tsv")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--sram", action="append", default=[], help="SRAM master pattern")
    parser.add_argument("--lockup", action="append", default=[], help="lockup latch master pattern")
    parser.add_argument("--partition", action="append", default=[], help="partition master")
    parser.add_argument("--first-stage", action="append", default=[], help="first stage of a reset synchronizer")
    parser.add_argument("--ports", action="append", default=[], help="port pattern reported on its own as well")
    parser.add_argument("--table", help="table for the hand-off, in reStructuredText")
    options = parser.parse_args()

    try:
        design, held, held_pct, area, held_cells, cell_area = hold_cells(options.cells)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"ERROR {options.cells}: {error}")
        return 2

    misses = 0
    rows = []
    end_classes = {}
    loads = {}
    groups_shown = CLASSES + options.ports
    for corner in options.corners:
        worst = {}
        counts = {}
        domains = {}
        for mode in MODES:
            session = Path(options.paths) / f"{corner}_{mode}.tsv"
            try:
                header, paths, registers, session_loads = read_paths(session)
            except (OSError, ValueError, IndexError, Unreadable) as error:
                print(f"ERROR {session}: {error}")
                return 2
            if header["mode"] != mode or header["corner"] != corner:
                print(f"ERROR {session}: holds {header['mode']} at {header['corner']}")
                return 2
            if mode == "func":
                domains = registers
            loads = loads or session_loads
            mode_worst = {}
            for path in paths:
                groups = classes_of(path, mode, domains, options)
                end_classes.setdefault(path["end"], set()).update(groups)
                for pattern in options.ports:
                    if "port" in groups and any(fnmatch(name, pattern) for name in (path["start"], path["end"])):
                        groups.append(pattern)
                for group in groups:
                    counts[group] = counts.get(group, 0) + (path["kind"] == "path")
                    if group not in worst or path["slack"] < worst[group]["slack"]:
                        worst[group] = dict(path, mode=mode)
                    if group not in mode_worst or path["slack"] < mode_worst[group]["slack"]:
                        mode_worst[group] = path
            rows.append((corner, mode, mode_worst))

        for group in groups_shown:
            if group not in worst:
                print(f"INFO  {design} {corner:4s} {TITLES.get(group, 'port ' + group):15s} none")
                continue
            path = worst[group]
            good = path["slack"] >= 0
            misses += not good
            print(f"{'PASS' if good else 'FAIL'}  {design} {corner:4s} {TITLES.get(group, 'port ' + group):15s} {path['slack']:+.3f} ns "
                  f"({path['mode']}, {counts[group]} path{'s' if counts[group] != 1 else ''} in both modes, "
                  f"worst {path['start']} -> {path['end']})")

    by_class = area_by_class(held_cells, loads, end_classes)
    owners = [group for group in AREA_ORDER + ["other", "untraced"] if group in by_class]
    for group in owners:
        entry = by_class[group]
        print(f"INFO  {design} hold cells at {TITLES[group]:15s} {entry['hold'] + entry['delay']:9.0f} um2, "
              f"{100 * (entry['hold'] + entry['delay']) / cell_area:.2f}% ({entry['cells']} cells: "
              f"{entry['hold']:.0f} um2 hold buffers, {entry['delay']:.0f} um2 delay cells)")
    print(f"INFO  {design} hold cells {held:.0f} um2, {held_pct:.2f}% of cell area "
          f"({area['hold']:.0f} um2 hold buffers, {area['delay']:.0f} um2 delay cells)")

    if options.table:
        head = ["Class", "Hold buffers (um2)", "Delay cells (um2)", "Cells", "Share of cell area"]
        body = []
        for group in owners:
            entry = by_class[group]
            body.append([TITLES[group], f"{entry['hold']:.0f}", f"{entry['delay']:.0f}", str(entry["cells"]),
                         f"{100 * (entry['hold'] + entry['delay']) / cell_area:.2f}%"])
        body.append(["all", f"{area['hold']:.0f}", f"{area['delay']:.0f}", str(len(held_cells)), f"{held_pct:.2f}%"])
        text = rst_table(head, body)

        head = ["Corner", "Mode"] + [TITLES[group] for group in CLASSES] + [f"port {pattern}" for pattern in options.ports]
        body = []
        for corner, mode, mode_worst in rows:
            body.append([corner, mode] + [f"{mode_worst[group]['slack']:+.3f}" if group in mode_worst else "none"
                                          for group in groups_shown])
        text += "\n" + rst_table(head, body)
        Path(options.table).write_text(text)

    print(f"hold table: {'met' if not misses else f'{misses} classes missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
