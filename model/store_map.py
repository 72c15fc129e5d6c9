#!/usr/bin/env python3
"""Peak occupancy of a partition's coefficient store at 2:1, for each wavelet and depth.
"""

import argparse
import heapq
import math

WIDTH = 1920
HEIGHT = 1080
SLICE_BYTES = 320
SLICES_X = WIDTH // 32
SLICES_Y = HEIGHT // 8
PARTITIONS = 4

STORE_WORDS = 3 * 1024
DECODED_WORDS = 408 + 204 + 102 + 34
RING_WORDS = STORE_WORDS - DECODED_WORDS
RECORD_HEADER_WORDS = 5
ADMIT_RESERVE = 54

CORE_MHZ = 103.0
LINE_CYCLES = 12208 / 8
PACED_ROW_CYCLES = CORE_MHZ * 1e6 / 60 / SLICES_Y
INGRESS_BYTES_PER_CYCLE = 4 * 62.5 / CORE_MHZ

LEGALL_5_3 = 1
DESLAURIERS_DUBUC_9_7 = 0
NAMES = {LEGALL_5_3: "LeGall 5/3", DESLAURIERS_DUBUC_9_7: "Deslauriers-Dubuc 9/7"}


def payload_words(nbytes):
    length_bits = (8 * nbytes - 7 - 1).bit_length()
    return math.ceil((8 * nbytes - 7 - length_bits) / 64)


RECORD_WORDS = RECORD_HEADER_WORDS + payload_words(SLICE_BYTES)


def window(stripe):
    first = 0 if stripe == 0 else 15 * stripe - 1
    return first, min(SLICES_X - 1, 15 * stripe + 15)


def reach(wavelet, rows):
    """Last band row of one level that output rows 0 to rows of that level need."""
    if wavelet == LEGALL_5_3:
        return (rows + 1) // 2
    return rows // 2 + 1 + (rows % 2)


def needed_rows(wavelet, depth, line):
    """Last band row of each level (0 to depth) that output lines 0 to line need."""
    rows = {}
    current = line
    for scale in range(1, depth + 1):
        height = HEIGHT >> scale
        current = min(reach(wavelet, current), height - 1)
        rows[depth - scale + 1] = current
    rows[0] = rows[1]
    return rows


def band_rows_per_slice(depth, level):
    scale = depth if level == 0 else depth - level + 1
    return 8 >> scale


def simulate(wavelet, depth, paced, ring_words):
    """Returns (peak words per partition, mean cycles per line, completed)."""
    slice_cycles = SLICE_BYTES / INGRESS_BYTES_PER_CYCLE
    pace = PACED_ROW_CYCLES / SLICES_X if paced else 0.0
    windows = [window(stripe) for stripe in range(PARTITIONS)]

    used = [0] * PARTITIONS
    peak = [0] * PARTITIONS
    resident = [dict() for _ in range(PARTITIONS)]
    complete = [dict() for _ in range(PARTITIONS)]
    frees = []
    requested = {level: -1 for level in range(depth + 1)}
    freed_rows = 0

    next_slice = 0
    stream_free = 0.0
    synth_free = 0.0
    line = 0
    first_line_start = None
    now = 0.0

    def apply_frees(until):
        while frees and frees[0][0] <= until:
            _, row = heapq.heappop(frees)
            for partition in range(PARTITIONS):
                used[partition] -= resident[partition].pop(row, 0)

    while line < HEIGHT:
        stream_start = math.inf
        if next_slice < SLICES_X * SLICES_Y:
            stream_start = max(stream_free, next_slice * pace)

        need = needed_rows(wavelet, depth, line)
        slice_row = max(need[level] // band_rows_per_slice(depth, level) for level in need)
        line_start = math.inf
        times = [complete[partition].get(slice_row) for partition in range(PARTITIONS)]
        if all(time is not None for time in times):
            line_start = max([synth_free] + times)

        if stream_start <= line_start:
            apply_frees(stream_start)
            sy, sx = divmod(next_slice, SLICES_X)
            targets = [p for p, (first, last) in enumerate(windows) if first <= sx <= last]
            if all(used[p] + ADMIT_RESERVE <= ring_words for p in targets):
                for partition in targets:
                    used[partition] += RECORD_WORDS
                    resident[partition][sy] = resident[partition].get(sy, 0) + RECORD_WORDS
                    peak[partition] = max(peak[partition], used[partition])
                    if sx == windows[partition][1]:
                        complete[partition][sy] = stream_start + slice_cycles
                stream_free = stream_start + slice_cycles
                next_slice += 1
                now = stream_start
                continue
            upcoming = [frees[0][0]] if frees else []
            if line_start < math.inf:
                upcoming.append(line_start)
            if not upcoming:
                return peak, None, False
            stream_free = max(stream_start, min(upcoming)) + 1e-6
            if line_start <= stream_free:
                stream_free = stream_start
            else:
                continue

        if line_start == math.inf:
            return peak, None, False
        apply_frees(line_start)
        if first_line_start is None:
            first_line_start = line_start
        for level, last in need.items():
            requested[level] = max(requested[level], last)
        done = min((requested[level] + 1) // band_rows_per_slice(depth, level) for level in requested)
        while freed_rows < done:
            heapq.heappush(frees, (line_start + LINE_CYCLES, freed_rows))
            freed_rows += 1
        synth_free = line_start + LINE_CYCLES
        now = line_start
        line += 1

    mean = (synth_free - first_line_start) / HEIGHT
    return peak, mean, True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ring", type=int, default=RING_WORDS, help="ring words for the bounded runs")
    args = parser.parse_args()

    print("store %d words: ring %d, decoded band rows %d; record %d words a slice, %d a row of 17 slices"
          % (STORE_WORDS, RING_WORDS, DECODED_WORDS, RECORD_WORDS, 17 * RECORD_WORDS))
    print()
    header = ("wavelet", "depth", "rows ahead", "peak words", "peak p0", "peak p3", "fits",
              "ingress-rate run", "cycles/line")
    print("%-22s %5s %10s %10s %8s %8s %5s %16s %11s" % header)
    for wavelet in (LEGALL_5_3, DESLAURIERS_DUBUC_9_7):
        for depth in (1, 2, 3):
            peak, _, _ = simulate(wavelet, depth, True, math.inf)
            total = max(peak) + DECODED_WORDS
            ahead = max(needed_rows(wavelet, depth, line)[0] // band_rows_per_slice(depth, 0) - line // 8
                        for line in range(8 * 16))
            bounded_peak, cycles, finished = simulate(wavelet, depth, False, args.ring)
            fits = total <= STORE_WORDS and finished
            print("%-22s %5d %10d %10d %8d %8d %5s %16s %11s" % (
                NAMES[wavelet], depth, ahead, total, peak[0] + DECODED_WORDS, peak[3] + DECODED_WORDS,
                "yes" if fits else "no", "completes" if finished else "deadlocks",
                "%.0f" % cycles if cycles else "-"))


if __name__ == "__main__":
    main()
