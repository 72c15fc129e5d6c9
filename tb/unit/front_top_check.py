#!/usr/bin/env python3
"""Compare the slice beats and configurations that the dealer sent with the reference model."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import vc2  # noqa: E402


def expected_lines(stream):
    lines = {s: [] for s in range(4)}
    masks = {}
    errors = 0
    sequence = None
    for parse_code, data, _ in vc2.split_data_units(stream):
        if parse_code == vc2.SEQUENCE_HEADER:
            sequence = vc2.read_sequence_header(vc2.BitReader(data, 8 * vc2.PARSE_INFO_BYTES))
            continue
        if parse_code & 0x88 != 0x88:
            continue
        if sequence is None or parse_code != vc2.LD_PICTURE:
            errors += 1
            continue
        picture = vc2.Picture(parse_code=parse_code)
        reader = vc2.BitReader(data, 8 * vc2.PARSE_INFO_BYTES)
        picture.number = reader.bits(32)
        vc2.read_transform_parameters(reader, sequence, picture)
        if not picture.complete or not vc2.supported(vc2.Config(sequence, picture)):
            errors += 1
            continue
        # entries beyond the depth are not used by the partition and are not compared
        used = 3 * picture.depth + 1
        matrix = 0
        for index, entry in enumerate(picture.quant_matrix[:used]):
            matrix |= min(entry, 127) << (7 * index)
        position = reader.position // 8
        seen = set()
        truncated = False
        for sy in range(picture.slices_y):
            for sx in range(picture.slices_x):
                nbytes = vc2.slice_bytes(picture, sx, sy)
                chunk = data[position:position + nbytes]
                if len(chunk) < nbytes:
                    truncated = True
                chunk = chunk + b"\xff" * (nbytes - len(chunk))
                position += nbytes
                bits = format(int.from_bytes(chunk, "big"), "0%db" % (8 * nbytes))
                qindex = int(bits[0:7], 2)
                length_bits = vc2.intlog2(8 * nbytes - 7)
                header = 7 + length_bits
                y_length = int(bits[7:header], 2) if length_bits else 0
                payload = bits[header:]
                y_length = min(y_length, len(payload))
                beats = [payload[i:i + 32].ljust(32, "1") for i in range(0, len(payload), 32)]
                for stripe in range(4):
                    if 15 * stripe >= picture.slices_x:
                        continue
                    first, last = vc2.partition_columns(stripe, picture.slices_x, 2)
                    if not first <= sx <= last:
                        continue
                    pic = 0 if stripe in seen else 1
                    if pic:
                        lines[stripe].append("C %d %d %d %d %d %018x" % (
                            stripe, sequence.width, sequence.height, picture.wavelet, picture.depth, matrix))
                        masks[len(lines[stripe]) - 1, stripe] = (1 << (7 * used)) - 1
                    for index, beat in enumerate(beats):
                        lines[stripe].append("B %d %d %d %d %d %d %d %d %d %08x" % (
                            stripe, sx, sy, qindex, y_length, len(payload), index == 0,
                            index == len(beats) - 1, pic, int(beat, 2)))
                    seen.add(stripe)
        if truncated:
            errors += 1
    return lines, masks, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stream")
    parser.add_argument("dump")
    args = parser.parse_args()

    stream = vc2.read_stream_hex(args.stream)
    expected, masks, expected_errors = expected_lines(stream)
    if not os.path.exists(args.dump):
        print("FAIL no dump file %s" % args.dump)
        return 1
    got = {s: [] for s in range(4)}
    errors = 0
    finished = False
    with open(args.dump) as handle:
        lines = [line.strip() for line in handle]
    # after a close only what follows the resume is compared, against the rest of the stream
    resume = [index for index, line in enumerate(lines) if line.startswith("RESUME")]
    if resume:
        aborts = sum(1 for line in lines[:resume[0]] if line == "A")
        if aborts != 1:
            print("FAIL %d aborts before the resume, expected 1" % aborts)
            return 1
        expected, masks, expected_errors = expected_lines(stream[int(lines[resume[0]].split()[1]):])
        lines = lines[resume[0] + 1:]
    for line in lines:
        if line.startswith("B ") or line.startswith("C "):
            got[int(line.split()[1])].append(line)
        elif line == "E":
            errors += 1
        elif line.startswith("END"):
            finished = line == "END 0"
    for (index, stripe), mask in masks.items():
        if index < len(got[stripe]) and got[stripe][index].startswith("C "):
            fields = got[stripe][index].split()
            fields[-1] = "%018x" % (int(fields[-1], 16) & mask)
            got[stripe][index] = " ".join(fields)
    failed = 0
    if not finished:
        print("FAIL bench did not finish cleanly")
        failed += 1
    for stripe in range(4):
        if got[stripe] != expected[stripe]:
            failed += 1
            for index, (want, have) in enumerate(zip(expected[stripe], got[stripe])):
                if want != have:
                    print("FAIL partition %d line %d: expected '%s' got '%s'" % (stripe, index, want, have))
                    break
            else:
                print("FAIL partition %d: %d lines expected, %d received" % (
                    stripe, len(expected[stripe]), len(got[stripe])))
    if errors != expected_errors:
        failed += 1
        print("FAIL %d error events, expected %d" % (errors, expected_errors))
    beats = sum(len(v) for v in expected.values())
    print("%s %s: %d partition lines, %d error events" % (
        "PASS" if failed == 0 else "FAIL", os.path.basename(args.stream), beats, errors))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
