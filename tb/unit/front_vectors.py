#!/usr/bin/env python3
"""Slice beats, band requests and expected band words for tb/unit/coef_store_tb.sv."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import vc2  # noqa: E402
from encoder import sint_code  # noqa: E402
from store_schedule import job_bursts, line_bursts  # noqa: E402


def random_value(rng):
    pick = rng.random()
    if pick < 0.72:
        return 0
    if pick < 0.90:
        return rng.choice((-1, 1)) * rng.randint(1, 3)
    if pick < 0.97:
        return rng.choice((-1, 1)) * rng.randint(4, 300)
    if pick < 0.995:
        return rng.choice((-1, 1)) * rng.randint(300, 70000)
    return rng.choice((-1, 1)) * rng.randint(1 << 32, 1 << 40)


def slice_bits(rng, luma_codes, chroma_codes, nbytes, corrupt):
    qindex = rng.choice((0, 1, 2, 5, 12, 23, 40, 59, 60, 61, 75, 127)) if rng.random() < 0.5 else rng.randint(0, 70)
    luma = "".join(sint_code(random_value(rng)) for _ in range(luma_codes))
    chroma = "".join(sint_code(random_value(rng)) for _ in range(chroma_codes))
    length_bits = vc2.intlog2(8 * nbytes - 7)
    available = 8 * nbytes - 7 - length_bits
    y_length = min(len(luma), available)
    if corrupt:
        y_length = (1 << length_bits) - 1
    body = (luma + chroma)[:available] if not corrupt else luma[:available]
    body = body + "".join(rng.choice("01") for _ in range(available - len(body)))
    header = format(qindex, "07b") + format(y_length, "0%db" % length_bits)
    return header + body, qindex, min(y_length, available), available


def build_picture(rng, width, height, depth, wavelet, nbytes, stripe):
    slices_x = width // 32
    slices_y = height // 8
    sequence = vc2.Sequence(width=width, height=height, color_diff_format=1,
                            luma_depth=10, chroma_depth=10)
    matrix = [rng.randint(0, 20) for _ in range(3 * depth + 1)]
    picture = vc2.Picture(wavelet=wavelet, depth=depth, slices_x=slices_x, slices_y=slices_y,
                          slice_bytes_numerator=nbytes, slice_bytes_denominator=1,
                          custom_quant_matrix=True, quant_matrix=matrix)
    bits = []
    sideband = {}
    for sy in range(slices_y):
        for sx in range(slices_x):
            corrupt = rng.random() < 0.02
            text, qindex, y_length, available = slice_bits(rng, 256, 256, nbytes, corrupt)
            bits.append(text)
            sideband[(sx, sy)] = (text[7 + vc2.intlog2(8 * nbytes - 7):], qindex, y_length, available)
    data = int("".join(bits), 2).to_bytes(len(bits) * nbytes, "big")
    coefficients, _, _ = vc2.read_slices(data, 0, sequence, picture)

    first = 0 if stripe == 0 else 15 * stripe - 1
    last = min(slices_x - 1, 15 * stripe + 15)
    # the dealer also sends the slice beyond each inner edge, which the store keeps at 9/7 depth 3 only
    sent_first = max(first - 1, 0)
    sent_last = min(last + 1, slices_x - 1)
    wide = depth == 3 and wavelet == vc2.DESLAURIERS_DUBUC_9_7
    wide_first, wide_last = (sent_first, sent_last) if wide else (first, last)
    return dict(width=width, height=height, depth=depth, wavelet=wavelet, matrix=matrix,
                slices_y=slices_y, first=first, last=last, sent_first=sent_first, sent_last=sent_last,
                wide_first=wide_first, wide_last=wide_last, sideband=sideband, coefficients=coefficients)


def beats_of(picture):
    lines = []
    for sy in range(picture["slices_y"]):
        for sx in range(picture["sent_first"], picture["sent_last"] + 1):
            payload, qindex, y_length, available = picture["sideband"][(sx, sy)]
            padded = payload + "1" * (-len(payload) % 32)
            count = len(padded) // 32
            for index in range(count):
                word = int(padded[32 * index:32 * index + 32], 2)
                flags = (int(index == 0) << 2) | (int(index == count - 1) << 1) | int(sx == picture["sent_first"] and sy == 0)
                value = (flags << 86) | (sx << 80) | (sy << 72) | (qindex << 65) | (y_length << 48) | (available << 32) | word
                lines.append("%024x" % value)
    return lines


def requests_of(picture, order_name):
    """Band rows in the back end's job order, or in the order that the lines first need them."""
    depth = picture["depth"]
    if order_name == "jobs":
        order = [(comp, level, row) for level, row in job_bursts(picture["wavelet"], depth, picture["height"])
                 for comp in (0, 1, 2)]
    else:
        order = [(comp, level, row) for level, row in line_bursts(picture["wavelet"], depth, picture["height"])
                 for comp in (1, 2, 0)]

    requests = []
    expected = []
    for comp, level, row in order:
        scale = depth if level == 0 else depth - level + 1
        requests.append("%03x" % ((comp << 10) | (level << 8) | (row & 0xff)))
        bands = picture["coefficients"][comp]
        per_slice = (32 >> scale) if comp == 0 else (16 >> scale)
        first, last = picture["first"], picture["last"]
        if comp != 0 and level <= 1:
            first, last = picture["wide_first"], picture["wide_last"]
        for x in range(per_slice * first, per_slice * (last + 1)):
            if level == 0:
                value = int(bands[(0, 0)][row, x]) & 0xffff
            else:
                value = 0
                for orient in (3, 2, 1):
                    value = (value << 16) | (int(bands[(level, orient)][row, x]) & 0xffff)
            expected.append("%013x" % ((int(x == per_slice * (last + 1) - 1) << 48) | value))
    return requests, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--height", type=int, default=64, help="lines of the 1920-wide pictures")
    parser.add_argument("--only", help="one pair as WAVELET,DEPTH, for the parser load")
    parser.add_argument("--order", choices=("jobs", "lines"), default="jobs",
                        help="band requests in the back end's job order or in the order of the lines")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.folder, exist_ok=True)
    # every pair at 1920 wide and the 2:1 slice size, wavelet and depth changing with each picture
    pairs = [(1, 1), (0, 3), (1, 2), (0, 1), (1, 3), (0, 2)]
    if args.only:
        pairs = [tuple(int(field) for field in args.only.split(","))]
    pictures = [build_picture(rng, 1920, args.height, depth, wavelet, 320, args.stripe) for wavelet, depth in pairs]
    if not args.only:
        pictures.append(build_picture(rng, 576, 48, 3, 0, 260, args.stripe))
        # two smallest pictures of one-beat slices, whose first beats follow each other closely
        pictures.append(build_picture(rng, 96, 16, 2, 1, 4, args.stripe))
        pictures.append(build_picture(rng, 96, 16, 1, 0, 4, args.stripe))
    # a partition whose window lies beyond the picture gets nothing of it
    pictures = [picture for picture in pictures if picture["first"] <= picture["last"]]

    beats = []
    requests = []
    expected = []
    lines = []
    for number, picture in enumerate(pictures):
        picture_beats = beats_of(picture)
        picture_requests, picture_expected = requests_of(picture, args.order)
        beats += picture_beats
        requests += picture_requests
        expected += picture_expected
        qmatrix = 0
        for index, entry in enumerate(picture["matrix"]):
            qmatrix |= entry << (7 * index)
        samples = 64 * (picture["last"] - picture["first"] + 1)
        cost = (256 * picture["height"] * samples) // len(picture_expected)
        lines.append("%03x%03x%d%d%018x%04x%04x" % (picture["width"], picture["height"], picture["wavelet"],
                                                    picture["depth"], qmatrix, cost, len(picture_requests)))

    with open(os.path.join(args.folder, "beats.hex"), "w") as handle:
        handle.write("\n".join(beats) + "\n")
    with open(os.path.join(args.folder, "requests.hex"), "w") as handle:
        handle.write("\n".join(requests) + "\n")
    with open(os.path.join(args.folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(args.folder, "pictures.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.folder, "sizes.svh"), "w") as handle:
        handle.write("localparam int BEATS = %d;\n" % len(beats))
        handle.write("localparam int REQUESTS = %d;\n" % len(requests))
        handle.write("localparam int EXPECTED = %d;\n" % len(expected))
        handle.write("localparam int PICTURES = %d;\n" % len(pictures))
        handle.write("localparam logic [1:0] STRIPE = 2'd%d;\n" % args.stripe)


if __name__ == "__main__":
    main()
