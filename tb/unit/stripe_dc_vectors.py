#!/usr/bin/env python3
"""Slice beats, edge values and expected pix_ words of one whole partition, for tb/unit/stripe_dc_tb.sv."""

import argparse
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import synth_schedule  # noqa: E402
import vc2  # noqa: E402
from front_vectors import beats_of, build_picture  # noqa: E402
from synth_vectors import pack  # noqa: E402

WAVELETS = {"legall": vc2.LEGALL_5_3, "97": vc2.DESLAURIERS_DUBUC_9_7}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for beats.hex, edge_in.hex, edge_out.hex, expected.hex and case.txt")
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--picture", default="1920x24:legall:1", help="WIDTHxHEIGHT:WAVELET:DEPTH")
    parser.add_argument("--bytes", type=int, default=320, help="bytes a slice")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    size, wavelet_name, depth_text = args.picture.split(":")
    width, height = (int(value) for value in size.split("x"))
    wavelet = WAVELETS[wavelet_name]
    depth = int(depth_text)
    picture = build_picture(random.Random(args.seed), width, height, depth, wavelet, args.bytes, args.stripe)

    # the bands as the store serves them, then the samples, the predicted LL and its edge columns
    geometry = synth_schedule.Geometry(width, height, wavelet, depth, args.stripe)
    assert not geometry.empty and geometry.stripe > 0
    planes = []
    for bands in picture["coefficients"]:
        planes.append([bands[(0, 0)]] + [bands[(level, orient)] for level in range(1, depth + 1)
                                         for orient in (1, 2, 3)])
    stream, predicted = synth_schedule.reference(planes, geometry)
    columns = synth_schedule.edge_columns(geometry)
    rows = predicted[0].shape[0]
    edges_in = [int(predicted[component][row, columns[component]])
                for row in range(rows) for component in (1, 0, 2)]
    edges_out = []
    if geometry.edge_out is not None:
        east = synth_schedule.edge_columns(synth_schedule.Geometry(width, height, wavelet, depth, args.stripe + 1))
        edges_out = [int(predicted[component][row, east[component]])
                     for row in range(rows) for component in (1, 0, 2)]
    words = pack(stream, geometry.quads)
    beats = beats_of(picture)

    qmatrix = 0
    for index, entry in enumerate(picture["matrix"]):
        qmatrix |= entry << (7 * index)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        handle.write("\n".join(beats) + "\n")
    for name, values, digits in (("edge_in.hex", edges_in, 4), ("edge_out.hex", edges_out, 4),
                                 ("expected.hex", words, 8)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("".join(f"{value & ((1 << 4 * digits) - 1):0{digits}x}\n" for value in values))
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.write(f"{args.stripe} {width} {height} {1 if wavelet == vc2.LEGALL_5_3 else 0} {depth} "
                     f"{qmatrix:x} {len(beats)} {len(edges_in)} {len(edges_out)} {len(words)}\n")


if __name__ == "__main__":
    main()
