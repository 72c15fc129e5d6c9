#!/usr/bin/env python3
"""Slice beats, band requests and expected band words for tb/unit/coef_store_tb.sv."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import vc2  # noqa: E402
from encoder import sint_code  # noqa: E402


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
    return dict(width=width, height=height, depth=depth, wavelet=wavelet, matrix=matrix,
                slices_y=slices_y, first=first, last=last, sideband=sideband,
                coefficients=coefficients)


def beats_of(picture):
    lines = []
    for sy in range(picture["slices_y"]):
        for sx in range(picture["first"], picture["last"] + 1):
            payload, qindex, y_length, available = picture["sideband"][(sx, sy)]
            padded = payload + "1" * (-len(payload) % 32)
            count = len(padded) // 32
            for index in range(count):
                word = int(padded[32 * index:32 * index + 32], 2)
                flags = (int(index == 0) << 2) | (int(index == count - 1) << 1) | int(sx == picture["first"] and sy == 0 and index == 0)
                value = (flags << 86) | (sx << 80) | (sy << 72) | (qindex << 65) | (y_length << 48) | (available << 32) | word
                lines.append("%024x" % value)
    return lines


def requests_of(picture):
    depth = picture["depth"]
    requests = []
    expected = []
    for sy in range(picture["slices_y"]):
        for level in range(depth + 1):
            scale = depth if level == 0 else depth - level + 1
            rows = 8 >> scale
            for local in range(rows):
                row = sy * rows + local
                for comp in range(3):
                    requests.append("%03x" % ((comp << 10) | (level << 8) | (row & 0xff)))
                    bands = picture["coefficients"][comp]
                    per_slice = (32 >> scale) if comp == 0 else (16 >> scale)
                    x1 = per_slice * picture["first"]
                    x2 = per_slice * (picture["last"] + 1)
                    for x in range(x1, x2):
                        if level == 0:
                            value = int(bands[(0, 0)][row, x]) & 0xffff
                        else:
                            value = 0
                            for orient in (3, 2, 1):
                                value = (value << 16) | (int(bands[(level, orient)][row, x]) & 0xffff)
                        last = int(x == x2 - 1)
                        expected.append("%013x" % ((last << 48) | value))
    return requests, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--wide-only", action="store_true", help="only the 1920-wide picture, for the parser load")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.folder, exist_ok=True)
    pictures = [
        build_picture(rng, 1920, 64, 3, 1, 320, args.stripe),
        build_picture(rng, 576, 160, 3, 1, 320, args.stripe),
        build_picture(rng, 576, 32, 1, 0, 200, args.stripe),
        build_picture(rng, 576, 48, 2, 1, 260, args.stripe),
    ]
    if args.wide_only:
        pictures = pictures[:1]
    # a partition whose window lies beyond the picture gets nothing of it
    pictures = [picture for picture in pictures if picture["first"] <= picture["last"]]

    beats = []
    requests = []
    expected = []
    lines = []
    for number, picture in enumerate(pictures):
        picture_beats = beats_of(picture)
        picture_requests, picture_expected = requests_of(picture)
        beats += picture_beats
        requests += picture_requests
        expected += picture_expected
        qmatrix = 0
        for index, entry in enumerate(picture["matrix"]):
            qmatrix |= entry << (7 * index)
        lines.append("%03x%03x%d%d%018x%04x" % (picture["width"], picture["height"], picture["wavelet"],
                                                picture["depth"], qmatrix, len(picture_requests)))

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
