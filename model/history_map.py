#!/usr/bin/env python3
"""Words that each pair of wavelet and depth needs in the five history SRAMs, from the map alone.

The map and the schedule are those of model/synth_schedule.py, which also proves them cycle
by cycle; this script only adds up the rows that each region holds for a window of 17 slices
(19 for the chroma of 9/7 at depth 3) and prints the peak of every SRAM.
"""

import argparse

import synth_schedule
import vc2

CAPACITY = synth_schedule.MACRO_WORDS


def regions(wavelet, depth, slices=17):
    """Words of each region of the map that the pair uses, up to the last one written."""
    rings = 3 if wavelet == vc2.DESLAURIERS_DUBUC_9_7 else 1
    odd_rings = 2 if wavelet == vc2.DESLAURIERS_DUBUC_9_7 else 1
    wide = 2 if wavelet == vc2.DESLAURIERS_DUBUC_9_7 and depth == 3 else 0
    table = []
    for k in range(depth):
        luma, chroma = synth_schedule.ROW_WORDS[k]
        row = luma + 2 * chroma
        used = luma + chroma + (16 * (slices + (wide if k == depth - 1 else 0)) >> k) // 4
        table.append((f"E{k}", (rings - 1) * row + used))
        table.append((f"O{k}", (odd_rings - 1) * row + used))
    for k in range(depth - 1):
        luma, chroma = synth_schedule.LL_WORDS[k]
        table.append((f"LL{k}", luma + 2 * chroma + luma + chroma + (16 * slices >> (k + 1)) // 4))
    luma, chroma = synth_schedule.DC_WORDS
    table.append(("DC", 3 * (luma + 2 * chroma) + luma + chroma + -(-(16 * (slices + wide) >> depth) // 4)))
    table.append(("PA", 480))
    table.append(("PB", 480))
    return table


def peaks(wavelet, depth, slices=17):
    """Highest word of each SRAM, with every region at its base in the map."""
    top = [0] * synth_schedule.MACROS
    for name, words in regions(wavelet, depth, slices):
        macro, base, size = synth_schedule.REGIONS[name]
        if words > size:
            raise ValueError(f"region {name} needs {words} words of {size}")
        top[macro] = max(top[macro], base + words)
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slices", type=int, default=17, help="slices in the luma window")
    args = parser.parse_args()

    print(f"{'wavelet':<24}{'depth':>6}" + "".join(f"{'hist' + str(m):>8}" for m in range(synth_schedule.MACROS)))
    failed = False
    for wavelet in (vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7):
        for depth in (1, 2, 3):
            top = peaks(wavelet, depth, args.slices)
            failed |= max(top) > CAPACITY
            print(f"{synth_schedule.NAMES[wavelet]:<24}{depth:>6}" + "".join(f"{words:>8}" for words in top))
    print("FAIL" if failed else f"every pair fits {synth_schedule.MACROS} SRAMs of {CAPACITY} words")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
