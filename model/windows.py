#!/usr/bin/env python3
"""Checks whether each partition can decode its stripe from its own window of slices."""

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


def synthesize(bands, wavelet, depth, width, height, left=None):
    bands = dict(bands)
    bands[(0, 0)] = vc2.dc_prediction(bands[(0, 0)], left)
    samples = vc2.inverse_transform(bands, wavelet, depth)[:height, :width]
    return np.clip(samples + 512, 0, 1023)


def window_bands(bands, geometry, first, last):
    """Columns of every band that slices first to last cover."""
    window = {}
    for band, values in bands.items():
        _, _, x1, _ = geometry.region(band[0], first, 0)
        _, _, _, x2 = geometry.region(band[0], last, 0)
        window[band] = values[:, x1:x2]
    return window


def compare(wavelet, depth, seed):
    """Mismatching samples per mode, summed over the four stripes."""
    components = []
    for index, scale in enumerate((1, 2, 2)):
        geometry = vc2.Geometry(WIDTH // scale, HEIGHT, depth, SLICES_X, SLICES_Y)
        bands = random_coefficients(geometry, seed + 1000 * index)
        predicted = vc2.dc_prediction(bands[(0, 0)])
        full = synthesize(bands, wavelet, depth, WIDTH // scale, HEIGHT)
        components.append((scale, geometry, bands, predicted, full))

    modes = {"alone": [0, 0], "left_given": [0, 0], "extra_chroma": [0, 0]}
    for stripe in range(4):
        for mode in modes:
            for index, (scale, geometry, bands, predicted, full) in enumerate(components):
                margin = 2 if mode == "extra_chroma" and index else 1
                first, last = vc2.partition_columns(stripe, SLICES_X, margin)
                window = window_bands(bands, geometry, first, last)
                left = None
                _, _, x1, _ = geometry.region(0, first, 0)
                if mode != "alone" and x1 > 0:
                    left = predicted[:, x1 - 1]
                width = (last - first + 1) * vc2.SLICE_WIDTH // scale
                decoded = synthesize(window, wavelet, depth, width, HEIGHT, left)

                start = vc2.STRIPE_PIXELS * stripe // scale
                stop = min(start + vc2.STRIPE_PIXELS // scale, WIDTH // scale)
                offset = first * vc2.SLICE_WIDTH // scale
                differ = decoded[:, start - offset:stop - offset] != full[:, start:stop]
                modes[mode][0 if index == 0 else 1] += int(differ.sum())
    return modes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("Stripe decode from a window of slices columns 15s-1 to 15s+15, picture %d x %d,"
          % (WIDTH, HEIGHT))
    print("random coefficients. Counts are mismatching samples over four stripes (luma/chroma).")
    print("The reach is counted in samples of a component from a window edge inward. The")
    print("overlap is 32 luma pixels and 16 chroma samples, or 32 chroma samples with the")
    print("extra chroma slice. alone: the window is a picture of its own, DC prediction")
    print("included. left given: the window also gets the predicted LL values of the column")
    print("just left of it, one a row of the LL band of each component.")
    print()
    print("%-7s %5s  %9s  %13s  %13s  %13s" % (
        "wavelet", "depth", "reach", "alone", "left given", "left given and"))
    print("%-7s %5s  %9s  %13s  %13s  %13s" % (
        "", "", "(samples)", "", "", "extra chroma"))

    failed = False
    for wavelet, depth in TRANSFORMS:
        reach = horizontal_reach(wavelet, depth)
        modes = compare(wavelet, depth, args.seed)
        cells = []
        for mode in ("alone", "left_given", "extra_chroma"):
            luma, chroma = modes[mode]
            cells.append("match" if luma + chroma == 0 else "%d/%d" % (luma, chroma))
        supported = (wavelet, depth) in vc2.SUPPORTED_TRANSFORMS
        if supported and cells[1] != "match":
            failed = True
        print("%-7s %5d  %9d  %13s  %13s  %13s%s" % (
            NAMES[wavelet], depth, reach, cells[0], cells[1], cells[2],
            "" if supported else "  (outside envelope)"))

    # the partitions pass the left LL column on dc_in and dc_out, so that is the block's mode
    if failed:
        print("FAIL a supported wavelet and depth does not decode from its window with the left LL column")
        return 1
    print("PASS every supported wavelet and depth decodes from its window with the left LL column")
    return 0


if __name__ == "__main__":
    sys.exit(main())
