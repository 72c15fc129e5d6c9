#!/usr/bin/env python3
"""Write a stage's input hash to a stamp file, touching it only when the hash changes.

Make compares dates, so every stage depends on its stamp instead of its inputs: a stage is
then redone when the content of an input changes, and not when a file is merely rewritten.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that is not a file, such as a parameter")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            file_digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_digest}  {path}")
    for value in args.value:
        lines.append(f"value  {value}")
    text = "\n".join(lines) + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
