#!/usr/bin/env python3
"""Copy a block's constraints for its timing views, without the port driving cells.

The model counts a clock port's driving cell into every arc, and the cell is named from the
slow library, so each corner's view would carry slow-corner delays at its inputs.
"""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: view_sdc.py SDC")
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.lstrip().startswith("set_driving_cell"):
                continue
            sys.stdout.write(line)


if __name__ == "__main__":
    main()
