#!/usr/bin/env python3
"""Copy a stream case with s_axis_tlast only on its final word, so that units end by next_parse_offset."""
import sys

with open(sys.argv[1]) as source:
    words = [line.strip() for line in source if line.strip() and not line.startswith("//")]
with open(sys.argv[2], "w") as target:
    for index, word in enumerate(words):
        value = int(word, 16)
        if index != len(words) - 1:
            value &= 0xFFFFFFFF
        target.write("%09x\n" % value)
