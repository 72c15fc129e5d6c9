#!/usr/bin/env python3
import argparse
import sys
from fnmatch import fnmatch
from pathlib import Path

from hold_area import Unreadable, classify, read_cells

CLASSES = ["crossing", "sram", "shift", "port", "other"]
TITLES = {"crossing": "domain crossing", "sram": "SRAM pin", "shift": "scan shift", "port": "port",
          "other": "other"}
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SCAN_PINS = {"SCD", "SCE"}


def read_paths(path):
    """One timer session: its paths, and the clock of each register."""
    paths = []
    registers = {}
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
            elif fields[0] == "end":
                ended = True
    if not ended or "mode" not in header:
        raise Unreadable(f"{path} is cut short")
    if not paths:
        raise Unreadable(f"{path} holds no hold paths, so the constraints did not take")
    return header, paths, registers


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
    for name, master, kind, status, cell_area in cells:
        group = classify(name, master, kind)
        if group is None:
            raise Unreadable(f"{name} ({master}) cannot be classed")
        if group in area:
            area[group] += cell_area
    total = sum(area.values())
    return design, area["hold"] + area["delay"], 100 * (area["hold"] + area["delay"]) / total, area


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
        design, held, held_pct, area = hold_cells(options.cells)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"ERROR {options.cells}: {error}")
        return 2

    misses = 0
    rows = []
    for corner in options.corners:
        worst = {}
        counts = {}
        domains = {}
        for mode in MODES:
            session = Path(options.paths) / f"{corner}_{mode}.tsv"
            try:
                header, paths, registers = read_paths(session)
            except (OSError, ValueError, IndexError, Unreadable) as error:
                print(f"ERROR {session}: {error}")
                return 2
            if header["mode"] != mode or header["corner"] != corner:
                print(f"ERROR {session}: holds {header['mode']} at {header['corner']}")
                return 2
            if mode == "func":
                domains = registers
            for path in paths:
                groups = classes_of(path, mode, domains, options)
                for pattern in options.ports:
                    if "port" in groups and any(fnmatch(name, pattern) for name in (path["start"], path["end"])):
                        groups.append(pattern)
                for group in groups:
                    counts[group] = counts.get(group, 0) + (path["kind"] == "path")
                    if group not in worst or path["slack"] < worst[group]["slack"]:
                        worst[group] = dict(path, mode=mode)

        for group in CLASSES + options.ports:
            if group not in worst:
                print(f"INFO  {design} {corner:4s} {TITLES.get(group, 'port ' + group):15s} none")
                continue
            path = worst[group]
            good = path["slack"] >= 0
            misses += not good
            print(f"{'PASS' if good else 'FAIL'}  {design} {corner:4s} {TITLES.get(group, 'port ' + group):15s} {path['slack']:+.3f} ns "
                  f"({path['mode']}, {counts[group]} path{'s' if counts[group] != 1 else ''} in both modes, "
                  f"worst {path['start']} -> {path['end']})")
        rows.append((corner, worst))
    print(f"INFO  {design} hold cells {held:.0f} um2, {held_pct:.2f}% of cell area "
          f"({area['hold']:.0f} um2 hold buffers, {area['delay']:.0f} um2 delay cells)")

    if options.table:
        titles = [TITLES[group] for group in CLASSES] + [f"port {pattern}" for pattern in options.ports]
        head = ["Corner", "Hold cells (um2)"] + titles
        body = []
        for corner, worst in rows:
            cells = [corner, f"{held:.0f} ({held_pct:.2f}%)"]
            for group in CLASSES + options.ports:
                cells.append(f"{worst[group]['slack']:+.3f} ({worst[group]['mode']})" if group in worst else "none")
            body.append(cells)
        widths = [max(len(line[index]) for line in [head] + body) for index in range(len(head))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
        lines.append(rule)
        Path(options.table).write_text("\n".join(lines) + "\n")

    print(f"hold table: {'met' if not misses else f'{misses} classes missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
