#!/usr/bin/env python3
# ===========================================================================
# wire_density.py  Routed wire per area of a DEF, in bins
# ===========================================================================
"""Print the routed signal wire of a DEF's NETS section per bin.

Usage: wire_density.py DEF BIN_UM [X0 Y0 X1 Y1]

Each line holds a bin's column, row and its wire length in um per um2.
With a box in um, only the bins inside it are printed, as a map, with the
median of all bins that hold wire.
"""

import collections
import re
import statistics
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def density(path, bin_um):
    units = None
    wire = collections.Counter()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets or ("ROUTED" not in line and "NEW" not in line):
                continue
            points = POINT.findall(line)
            previous = None
            for text_x, text_y in points:
                x = previous[0] if text_x == "*" else float(text_x)
                y = previous[1] if text_y == "*" else float(text_y)
                if previous is not None:
                    add_segment(wire, previous, (x, y), units, bin_um)
                previous = (x, y)
    if units is None or not in_nets:
        sys.exit(f"{path}: no UNITS or NETS section")
    return {key: length / (bin_um * bin_um) for key, length in wire.items()}


# A segment's length is spread over the bins that it crosses, in steps of
# a quarter bin.
def add_segment(wire, start, end, units, bin_um):
    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    steps = max(1, int(length / (bin_um / 4)))
    for step in range(steps):
        share = (step + 0.5) / steps
        x = (start[0] + (end[0] - start[0]) * share) / units
        y = (start[1] + (end[1] - start[1]) * share) / units
        wire[(int(x / bin_um), int(y / bin_um))] += length / steps


def main():
    if len(sys.argv) not in (3, 7):
        sys.exit(__doc__)
    bin_um = float(sys.argv[2])
    bins = density(sys.argv[1], bin_um)
    if len(sys.argv) == 3:
        for (column, row), value in sorted(bins.items()):
            print(column, row, f"{value:.1f}")
        return
    x0, y0, x1, y1 = (int(float(value) / bin_um) for value in sys.argv[3:7])
    print("median of all bins with wire:", f"{statistics.median(bins.values()):.1f}")
    print("row  " + " ".join(f"{column:4d}" for column in range(x0, x1 + 1)))
    for row in range(y1, y0 - 1, -1):
        values = " ".join(f"{bins.get((column, row), 0.0):4.0f}" for column in range(x0, x1 + 1))
        print(f"{row:3d}  {values}")


if __name__ == "__main__":
    main()
