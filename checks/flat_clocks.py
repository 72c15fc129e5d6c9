#!/usr/bin/env python3
import argparse
import os
import statistics
import sys
from collections import defaultdict

# limits in ns, held at the slow corner and reported at the others
LIMIT_CORNER = "slow"
CORE_TO_BLOCK_PIN = 2.4
BLOCK_PIN_TO_SINK = 2.7
CORE_TO_SINK = 5.1
BLOCK_SKEW = 0.5
CORE_SKEW = 0.7
SIDE_INSERTION = 2.7
SIDE_SKEW = 0.5
SHIFT_TREE_SPREAD = 0.5
SIDE_CLOCKS = ("rx_clk", "vid_clk")

verdicts = []


def judge(corner, value, limit, item, text):
    if corner != LIMIT_CORNER:
        print(f"info  {item}  {text}")
        return
    passed = value <= limit
    verdicts.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {text} (limit {limit:.2f})")


def block_of(pin, blocks):
    head = pin.split("/", 1)[0]
    return head if head in blocks else "top"


class Session:
    def __init__(self, folder):
        with open(os.path.join(folder, "done")) as stream:
            self.design, self.mode, self.corner, *blocks = stream.read().split()
        self.blocks = set(blocks)
        self.sources = {}
        self.sinks = defaultdict(dict)
        self.kinds = {}
        self.block_pins = defaultdict(list)
        self.neighbours = defaultdict(list)
        with open(os.path.join(folder, "clocks.tsv")) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "source":
                    self.sources[fields[1]] = self.middle(fields[3], fields[4])
                elif fields[0] == "sink":
                    clock, pin, kind = fields[1:4]
                    self.sinks[clock][pin] = self.middle(fields[4], fields[5])
                    self.kinds[pin] = kind
                elif fields[0] == "block_pin":
                    clock, port = fields[1:3]
                    self.block_pins[(clock, port)].append(self.middle(fields[4], fields[5]))
                elif fields[0] == "neighbour":
                    self.neighbours[fields[1]].append(fields[2])

    @staticmethod
    def middle(early, late):
        # the midpoint of early and late takes out the derates, which are budgeted apart from skew
        return (float(early) + float(late)) / 2

    def insertion(self, clock):
        source = self.sources.get(clock, 0.0)
        return {pin: time - source for pin, time in self.sinks[clock].items()}


def census(session, pins):
    counts = defaultdict(int)
    for pin in pins:
        counts[session.kinds[pin]] += 1
    return ", ".join(f"{counts[kind]} {kind}" for kind in ("flop", "latch", "sram") if counts[kind])


def spread(times):
    latest = max(times, key=times.get)
    earliest = min(times, key=times.get)
    return times[latest] - times[earliest], f"latest {latest} {times[latest]:.3f}, earliest {earliest} {times[earliest]:.3f}"


def tree(session, clock, label, insertion_limit, skew_limit):
    times = session.insertion(clock)
    if not times:
        verdicts.append(False)
        print(f"FAIL  {label}  {clock} reaches no sink")
        return
    latest = max(times, key=times.get)
    judge(session.corner, times[latest], insertion_limit, f"{label}/insertion",
          f"{times[latest]:.3f} ns at {latest}, sinks {census(session, times)}")
    skew, text = spread(times)
    judge(session.corner, skew, skew_limit, f"{label}/skew", f"{skew:.3f} ns, {text}")


def core_tree(session, clock):
    label = f"clocks/{session.mode}/{session.corner}/{clock}"
    times = session.insertion(clock)
    if not times:
        verdicts.append(False)
        print(f"FAIL  {label}  {clock} reaches no sink")
        return
    source = session.sources.get(clock, 0.0)
    for block in sorted(session.blocks):
        arrivals = session.block_pins.get((clock, f"{block}/core_clk"))
        if not arrivals:
            verdicts.append(False)
            print(f"FAIL  {label}/{block}  no arrival at {block}/core_clk")
            continue
        pin_time = min(arrivals) - source
        judge(session.corner, pin_time, CORE_TO_BLOCK_PIN, f"{label}/{block}/pin",
              f"{pin_time:.3f} ns port to {block}/core_clk")
        inside = {pin: time for pin, time in times.items() if block_of(pin, session.blocks) == block}
        if not inside:
            verdicts.append(False)
            print(f"FAIL  {label}/{block}  no sink inside")
            continue
        latest = max(inside, key=inside.get)
        judge(session.corner, inside[latest] - pin_time, BLOCK_PIN_TO_SINK, f"{label}/{block}/inside",
              f"{inside[latest] - pin_time:.3f} ns {block}/core_clk to {latest}")
        skew, text = spread(inside)
        judge(session.corner, skew, BLOCK_SKEW, f"{label}/{block}/skew", f"{skew:.3f} ns, {text}")

    own = {pin: time for pin, time in times.items() if block_of(pin, session.blocks) == "top"}
    if session.blocks and own:
        skew, text = spread(own)
        print(f"info  {label}/top/skew  {skew:.3f} ns over {len(own)} sinks of the top, {text}")

    if session.blocks:
        latest = max(times, key=times.get)
        judge(session.corner, times[latest], CORE_TO_SINK, f"{label}/insertion",
              f"{times[latest]:.3f} ns at {latest}, sinks {census(session, times)}")
        skew, text = spread(times)
        judge(session.corner, skew, CORE_SKEW, f"{label}/skew", f"{skew:.3f} ns, {text}")
    else:
        latest = max(times, key=times.get)
        judge(session.corner, times[latest], BLOCK_PIN_TO_SINK, f"{label}/insertion",
              f"{times[latest]:.3f} ns port to {latest}, sinks {census(session, times)}")
        skew, text = spread(times)
        judge(session.corner, skew, BLOCK_SKEW, f"{label}/skew", f"{skew:.3f} ns, {text}")


def srams(session):
    for sram in sorted(session.neighbours):
        clock = next((name for name, pins in session.sinks.items() if sram in pins), None)
        if clock is None:
            continue
        times = session.sinks[clock]
        around = [times[pin] for pin in session.neighbours[sram] if pin in times]
        if not around:
            print(f"info  sram/{session.mode}/{session.corner}/{sram}  no clocked register exchanges data with it")
            continue
        mean = statistics.fmean(around)
        deviation = statistics.pstdev(around)
        print(f"info  sram/{session.mode}/{session.corner}/{sram}  {times[sram]:.3f} ns, "
              f"{times[sram] - mean:+.3f} from the mean {mean:.3f} of {len(around)} registers "
              f"(sigma {deviation:.3f}, {min(around):.3f} to {max(around):.3f})")


def shift_trees(session, func):
    label = f"clocks/shift/{session.corner}/trees"
    if func is None:
        verdicts.append(False)
        print(f"FAIL  {label}  no func session at {session.corner} to tell the trees apart")
        return
    domain = {pin: clock for clock, pins in func.sinks.items() for pin in pins}
    for clock in sorted(session.sinks):
        groups = defaultdict(list)
        unknown = 0
        for pin, time in session.insertion(clock).items():
            if pin in domain:
                groups[domain[pin]].append(time)
            else:
                unknown += 1
        if unknown:
            print(f"info  {label}/{clock}  {unknown} sinks have no functional clock")
        means = {}
        for tree_clock in sorted(groups):
            times = groups[tree_clock]
            means[tree_clock] = statistics.fmean(times)
            print(f"info  {label}/{clock}/{tree_clock}  mean {means[tree_clock]:.3f} ns, "
                  f"{min(times):.3f} to {max(times):.3f}, {len(times)} sinks")
        if len(means) > 1:
            gap = max(means.values()) - min(means.values())
            judge(session.corner, gap, SHIFT_TREE_SPREAD, f"{label}/{clock}",
                  f"means {gap:.3f} ns apart ({', '.join(f'{name} {value:.3f}' for name, value in sorted(means.items()))})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    sessions = []
    for folder in args.sessions:
        try:
            sessions.append(Session(folder))
        except (OSError, ValueError) as error:
            verdicts.append(False)
            print(f"FAIL  session/{folder}  cannot read the session: {error}")

    func_sessions = {(session.design, session.corner): session for session in sessions if session.mode == "func"}
    for session in sessions:
        print(f"session  {session.design} {session.mode}/{session.corner}")
        if session.mode == "func":
            for clock in sorted(session.sinks):
                if clock in SIDE_CLOCKS:
                    tree(session, clock, f"clocks/func/{session.corner}/{clock}", SIDE_INSERTION, SIDE_SKEW)
                else:
                    core_tree(session, clock)
            if "core_clk" not in session.sinks:
                verdicts.append(False)
                print(f"FAIL  clocks/func/{session.corner}/core_clk  core_clk reaches no sink")
        else:
            for clock in sorted(session.sinks):
                times = session.insertion(clock)
                latest = max(times, key=times.get)
                skew, text = spread(times)
                print(f"info  clocks/{session.mode}/{session.corner}/{clock}  insertion {times[latest]:.3f} ns, "
                      f"skew {skew:.3f} ns, sinks {census(session, times)}, {text}")
            if session.blocks:
                shift_trees(session, func_sessions.get((session.design, session.corner)))
        srams(session)

    failed = verdicts.count(False)
    if failed or not sessions:
        print(f"flat clocks: FAIL ({failed} of {len(verdicts)} items, {len(sessions)} sessions)")
        sys.exit(1)
    print(f"flat clocks: PASS ({len(verdicts)} items, {len(sessions)} sessions)")


if __name__ == "__main__":
    main()
