#!/usr/bin/env python3
"""Checks that each partition decodes its stripe exactly from the slices dealt to it."""

import argparse
import sys

import numpy as np

import vc2
from encoder import hash_noise

WIDTH = 1920
HEIGHT = 32
SLICES_X = WIDTH // vc2.SLICE_WIDTH
SLICES_Y = HEIGHT // vc2.SLICE_HEIGHT
TRANSFORMS = [(vc2.DESLAURIERS_DUBUC_9_7, depth) for depth in (1, 2, 3)] + \
             [(vc2.LEGALL_5_3, depth) for depth in (1, 2, 3)]
NAMES = {vc2.DESLAURIERS_DUBUC_9_7: "9/7", vc2.LEGALL_5_3: "LeGall"}
CHROMA_OVERLAP = 16

# pairs whose chroma takes levels 0 and 1 one slice wider on each inner side
WIDE_CHROMA = {(vc2.DESLAURIERS_DUBUC_9_7, 3)}


def horizontal_reach(wavelet, depth):
    """Samples inside a window edge that depend on coefficients beyond it.

    Propagates a 'depends on the outside' mark through the horizontal lifting
    of every level. Vertical lifting never moves a value sideways. Returns the
    reach from a left edge and from a right edge, in samples of the component.
    """
    length = 1024
    edge = 512
    reaches = []
    for outside_left in (True, False):
        def outside(count, scale):
            index = np.arange(count) * scale
            return index < edge if outside_left else index >= edge

        low = outside(length >> depth, 1 << depth)
        for level in range(1, depth + 1):
            scale = 1 << (depth - level + 1)
            high = outside(length // scale, scale)
            even = low.copy()
            odd = high.copy()
            half = even.shape[0]
            left, centre = vc2._neighbours(half, (-1, 0))
            even = even | odd[left] | odd[centre]
            if wavelet == vc2.LEGALL_5_3:
                centre, right = vc2._neighbours(half, (0, 1))
                odd = odd | even[centre] | even[right]
            else:
                far_left, centre, right, far_right = vc2._neighbours(half, (-1, 0, 1, 2))
                odd = odd | even[far_left] | even[centre] | even[right] | even[far_right]
            low = np.empty(2 * half, dtype=bool)
            low[0::2] = even
            low[1::2] = odd
        positions = np.flatnonzero(low)
        if outside_left:
            reaches.append(int(positions.max()) - edge + 1)
        else:
            reaches.append(edge - int(positions.min()))
    return max(reaches)


def random_coefficients(geometry, seed):
    bands = {}
    for index, band in enumerate(geometry.bands()):
        height, width = geometry.band_size(band[0])
        bands[band] = (hash_noise(height, width, seed + 17 * index) - 512) // 8
    return bands


def columns(geometry, level, first, last):
    """Band columns of a level that slices first to last cover."""
    _, _, x1, _ = geometry.region(level, first, 0)
    _, _, _, x2 = geometry.region(level, last, 0)
    return x1, x2


def decode_window(bands, geometry, wavelet, depth, spans, left):
    """Synthesis of one component over the slice columns spans[level] of each level.

    The LL band takes spans[0]. Before level L is lifted, the output of the
    level above is cropped from spans[L - 1] to spans[L].
    """
    x1, x2 = columns(geometry, 0, *spans[0])
    picture = vc2.dc_prediction(bands[(0, 0)][:, x1:x2], left)
    for level in range(1, depth + 1):
        start, _ = columns(geometry, level, *spans[level - 1])
        x1, x2 = columns(geometry, level, *spans[level])
        picture = picture[:, x1 - start:x2 - start]
        picture = vc2.synthesize_level(picture, bands[(level, 1)][:, x1:x2], bands[(level, 2)][:, x1:x2],
                                       bands[(level, 3)][:, x1:x2], wavelet)
    return np.clip(picture + 512, 0, 1023)


def compare(wavelet, depth, seed, wide_pairs=WIDE_CHROMA):
    """Mismatching samples of each mode, luma and chroma, summed over the four stripes."""
    modes = {"alone": [0, 0], "left_given": [0, 0], "block": [0, 0]}
    for index, scale in enumerate((1, 2, 2)):
        geometry = vc2.Geometry(WIDTH // scale, HEIGHT, depth, SLICES_X, SLICES_Y)
        bands = random_coefficients(geometry, seed + 1000 * index)
        predicted = vc2.dc_prediction(bands[(0, 0)])
        whole = dict(bands)
        whole[(0, 0)] = predicted
        full = np.clip(vc2.inverse_transform(whole, wavelet, depth)[:HEIGHT] + 512, 0, 1023)

        for stripe in range(4):
            plain = vc2.partition_columns(stripe, SLICES_X, 1)
            wide = vc2.partition_columns(stripe, SLICES_X, 2)
            for mode in modes:
                spans = [plain] * (depth + 1)
                if mode == "block" and index and (wavelet, depth) in wide_pairs:
                    spans[0] = spans[1] = wide
                left = None
                x1, _ = columns(geometry, 0, *spans[0])
                if mode != "alone" and x1 > 0:
                    left = predicted[:, x1 - 1]
                decoded = decode_window(bands, geometry, wavelet, depth, spans, left)

                start = vc2.STRIPE_PIXELS * stripe // scale
                stop = min(start + vc2.STRIPE_PIXELS // scale, WIDTH // scale)
                offset = plain[0] * vc2.SLICE_WIDTH // scale
                differ = decoded[:, start - offset:stop - offset] != full[:, start:stop]
                modes[mode][0 if index == 0 else 1] += int(differ.sum())
    return modes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("Stripe s decoded from slice columns 15s-1 to 15s+15, picture %d x %d, random" % (WIDTH, HEIGHT))
    print("coefficients. Counts are mismatching samples over four stripes (luma/chroma), and the")
    print("reach is in samples of a component from a window edge inward. alone: the window is a")
    print("picture of its own. left given: the window also gets the predicted LL value of the")
    print("column left of it for every LL row. block: as left given, and at the pairs marked")
    print("wide the chroma LL band and level 1 span columns 15s-2 to 15s+16, cropped to the")
    print("window before level 2.")
    print()
    print("%-7s %5s  %9s  %13s  %13s  %13s" % ("wavelet", "depth", "reach", "alone", "left given", "block"))

    failed = []
    for wavelet, depth in TRANSFORMS:
        reach = horizontal_reach(wavelet, depth)
        modes = compare(wavelet, depth, args.seed)
        cells = []
        for mode in ("alone", "left_given", "block"):
            luma, chroma = modes[mode]
            cells.append("match" if luma + chroma == 0 else "%d/%d" % (luma, chroma))
        notes = []
        if (wavelet, depth) in WIDE_CHROMA:
            notes.append("wide")
        if reach > CHROMA_OVERLAP and (wavelet, depth) not in WIDE_CHROMA:
            notes.append("chroma reach past the overlap")
        if (wavelet, depth) not in vc2.SUPPORTED_TRANSFORMS:
            notes.append("not in the supported set")
        if cells[2] != "match" or (wavelet, depth) not in vc2.SUPPORTED_TRANSFORMS:
            failed.append("%s depth %d" % (NAMES[wavelet], depth))
        line = "%-7s %5d  %9d  %13s  %13s  %13s  %s" % (
            NAMES[wavelet], depth, reach, cells[0], cells[1], cells[2], ", ".join(notes))
        print(line.rstrip())

    if failed:
        print("FAIL not decoded exactly by the block, or not supported: " + ", ".join(failed))
        return 1
    print("PASS all six pairs are supported and decode exactly from the slices dealt to each stripe")
    return 0


if __name__ == "__main__":
    sys.exit(main())
