#!/usr/bin/env python3
"""Peak occupancy of the history SRAM (u_hist) under the partition's synthesis schedule.

The schedule is the one that synth_ctrl runs: band rows arrive one burst at a
time, one component after another, so every finished odd row is parked in the
history until its consumer runs. The picture is walked step by step and the
largest sum of live rows is reported for each wavelet and depth.
"""

import argparse

import vc2

CAPACITY = 1024 * 4
COMPONENTS = 3

# lifting state per column and level: raw odd rows and lifted even rows kept across a step
STATE_ROWS = {vc2.LEGALL_5_3: 2, vc2.DESLAURIERS_DUBUC_9_7: 5}
# output delay of the odd row, in steps
ODD_DELAY = {vc2.LEGALL_5_3: 1, vc2.DESLAURIERS_DUBUC_9_7: 2}
NAMES = {vc2.LEGALL_5_3: "LeGall 5/3", vc2.DESLAURIERS_DUBUC_9_7: "Deslauriers-Dubuc 9/7"}


def level_width(component, level, depth, slices):
    """Samples in one row of the level's output (LL of that level) for the window."""
    window = vc2.SLICE_WIDTH * slices // (1 if component == 0 else 2)
    return window >> (depth - level)


def band_rows(level, depth, height):
    return height >> (depth - level + 1)


class History:
    def __init__(self):
        self.live = {}
        self.peak = 0
        self.peak_parts = None

    def allocate(self, key, size):
        self.live[key] = size
        total = sum(self.live.values())
        if total > self.peak:
            self.peak = total
            self.peak_parts = dict(self.live)

    def free(self, key):
        self.live.pop(key, None)


def walk(wavelet, depth, height, slices):
    """Run the schedule over one picture and return the history with its peak."""
    history = History()
    delay = ODD_DELAY[wavelet]
    for level in range(1, depth + 1):
        for component in range(COMPONENTS):
            size = STATE_ROWS[wavelet] * level_width(component, level, depth, slices)
            history.allocate(("state", level, component), size)

    done = {(level, component): -1 for level in range(1, depth + 1) for component in range(COMPONENTS)}

    def last_step(level):
        return band_rows(level, depth, height) + delay - 1

    def needed(level, row):
        # step of this level after which LL row `row` of the level can be read
        return min((row + 1) // 2 + delay - 1, last_step(level))

    def step(level, component, index):
        # the low band row that this step consumes is a DC row or the LL row of the level above
        if index < band_rows(level, depth, height):
            if level == 1:
                history.free(("dc", component, index))
            else:
                ensure(level - 1, component, index)
                history.free(("odd", level - 1, component, index))
        # the finished odd row waits for its consumer
        finished = index - delay
        if finished >= 0:
            history.allocate(("odd", level, component, 2 * finished + 1),
                             level_width(component, level, depth, slices))
        done[(level, component)] = index

    def ensure(level, component, row):
        while done[(level, component)] < needed(level, row):
            step(level, component, done[(level, component)] + 1)

    dc_loaded = -1
    for index in range(last_step(depth) + 1):
        # front phase: DC rows that the coming passes read are loaded while the finished rows go out
        dc_needed = -1
        if index < band_rows(depth, depth, height):
            dc_needed = index
            for level in range(depth - 1, 0, -1):
                dc_needed = needed(level, dc_needed)
            dc_needed = min(dc_needed, band_rows(1, depth, height) - 1)
        while dc_loaded < dc_needed:
            dc_loaded += 1
            for component in range(COMPONENTS):
                history.allocate(("dc", component, dc_loaded), level_width(component, 0, depth, slices))
        for row in range(2 * index):
            for component in range(COMPONENTS):
                history.free(("odd", depth, component, row))
        # passes, one component after another
        for component in range(COMPONENTS):
            step(depth, component, index)
    return history


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--slices", type=int, default=17, help="slices in the stripe window")
    args = parser.parse_args()

    print(f"history capacity {CAPACITY} coefficients, window {args.slices} slices, height {args.height}")
    print(f"{'wavelet':<24}{'depth':>6}{'state':>8}{'parked':>8}{'DC':>6}{'peak':>7}  result")
    supported = []
    for wavelet in (vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7):
        for depth in (1, 2, 3):
            history = walk(wavelet, depth, args.height, args.slices)
            parts = history.peak_parts
            state = sum(v for k, v in parts.items() if k[0] == "state")
            parked = sum(v for k, v in parts.items() if k[0] == "odd")
            dc = sum(v for k, v in parts.items() if k[0] == "dc")
            fits = history.peak <= CAPACITY
            if fits:
                supported.append((NAMES[wavelet], depth))
            print(f"{NAMES[wavelet]:<24}{depth:>6}{state:>8}{parked:>8}{dc:>6}{history.peak:>7}  "
                  f"{'fits' if fits else 'does not fit'}")
    print("supported: " + ", ".join(f"{name} depth {depth}" for name, depth in supported))


if __name__ == "__main__":
    main()
