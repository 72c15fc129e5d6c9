#!/usr/bin/env python3
"""Peak occupancy of the history SRAM (u_hist) under the partition's synthesis schedule.

Band rows come from the store one component burst at a time. In each step the
chroma components are lifted first and luma last, and the luma finest pass
feeds its odd line straight to the output, so only the chroma odd rows of the
finest level are parked. A coarse level would park one odd row at a time in a
buffer shared by the components. The LL band arrives as prediction residuals,
and each predicted LL row stays until the row below it has been predicted, so
one LL row per component is held for the whole picture. Every region is reused
by every step, so the peak is the sum of the regions.
"""

import argparse

import vc2

CAPACITY = 1024 * 4
COEFFICIENTS_PER_WORD = 4

# rows of lifting state per column and level: raw odd rows and lifted even rows kept across a step
STATE_ROWS = {vc2.LEGALL_5_3: 2, vc2.DESLAURIERS_DUBUC_9_7: 5}
NAMES = {vc2.LEGALL_5_3: "LeGall 5/3", vc2.DESLAURIERS_DUBUC_9_7: "Deslauriers-Dubuc 9/7"}
COMPONENTS = ("Y", "Cb", "Cr")


def level_width(component, level, depth, slices):
    """Samples in one row of a level's output for the window (level 0 is the DC band)."""
    window = vc2.SLICE_WIDTH * slices // (1 if component == 0 else 2)
    return window >> (depth - level)


def regions(wavelet, depth, slices):
    """Regions of u_hist as (name, coefficients), in the order of the map."""
    table = []
    for level in range(depth, 0, -1):
        for component, name in enumerate(COMPONENTS):
            width = level_width(component, level, depth, slices)
            table.append((f"level {level} {name} state", STATE_ROWS[wavelet] * width))
            if level == depth and component != 0:
                table.append((f"level {level} {name} odd row", width))
    for component, name in enumerate(COMPONENTS):
        table.append((f"{name} DC row", level_width(component, 0, depth, slices)))
    for level in range(1, depth):
        table.append((f"level {level} odd row buffer", level_width(0, level, depth, slices)))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slices", type=int, default=17, help="slices in the stripe window")
    parser.add_argument("--map", action="store_true", help="print the word map of each pair that fits")
    args = parser.parse_args()

    print(f"history capacity {CAPACITY} coefficients, window of {args.slices} slices")
    print(f"{'wavelet':<24}{'depth':>6}{'state':>8}{'parked':>8}{'buffers':>9}{'peak':>7}  result")
    supported = []
    for wavelet in (vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7):
        for depth in (1, 2, 3):
            table = regions(wavelet, depth, args.slices)
            state = sum(size for name, size in table if name.endswith("state"))
            parked = sum(size for name, size in table if name.endswith("odd row"))
            buffers = sum(size for name, size in table if name.endswith("buffer") or name.endswith("DC row"))
            peak = state + parked + buffers
            fits = peak <= CAPACITY
            if fits:
                supported.append((wavelet, depth))
            print(f"{NAMES[wavelet]:<24}{depth:>6}{state:>8}{parked:>8}{buffers:>9}{peak:>7}  "
                  f"{'fits' if fits else 'does not fit'}")
    print("supported: " + ", ".join(f"{NAMES[w]} depth {d}" for w, d in supported))

    if args.map:
        for wavelet, depth in supported:
            print(f"\n{NAMES[wavelet]} depth {depth}, words")
            base = 0
            for name, size in regions(wavelet, depth, args.slices):
                words = size // COEFFICIENTS_PER_WORD
                print(f"  {base:4d}-{base + words - 1:4d}  {name}")
                base += words

    return 0 if supported else 1


if __name__ == "__main__":
    raise SystemExit(main())
