#!/usr/bin/env python3
"""Local standard-cell density of a placed or final DEF, in square bins over the free core area."""

import argparse
import gzip
import re
import sys

# Filler and decap cells are left out, because an ECO removes them to make room.
FILLER = re.compile(r"^(FILLER|DECAP)")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_sizes(lef_paths):
    sizes, classes, master = {}, {}, None
    for path in lef_paths:
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes.setdefault(master, (float(words[1]), float(words[3])))
                elif master and words[0] == "CLASS":
                    classes.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin-um", type=float, default=10.0)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    text = open_text(args.def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("local_density.py: no COMPONENTS section")

    columns = int((die[2] - die[0]) // args.bin_um)
    rows = int((die[3] - die[1]) // args.bin_um)
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    placed = 0
    for statement in section.group(1).split(";"):
        found = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not found:
            continue
        master = found.group(1)
        if master not in sizes:
            sys.exit(f"local_density.py: no LEF size for {master}")
        width, height = sizes[master]
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(found.group(2)) / units, int(found.group(3)) / units
        block = classes.get(master, "").startswith("BLOCK")
        if not block and FILLER.match(master) or classes.get(master) == "CORE SPACER":
            continue
        placed += 0 if block else 1
        target = blocked if block else cells
        # spread the cell's area over the bins it covers
        for row in range(max(0, int(bottom // args.bin_um)), min(rows, int((bottom + height) // args.bin_um) + 1)):
            for column in range(max(0, int(left // args.bin_um)), min(columns, int((left + width) // args.bin_um) + 1)):
                x0, x1 = max(left, column * args.bin_um), min(left + width, (column + 1) * args.bin_um)
                y0, y1 = max(bottom, row * args.bin_um), min(bottom + height, (row + 1) * args.bin_um)
                if x1 > x0 and y1 > y0:
                    target[row][column] += (x1 - x0) * (y1 - y0)

    area = args.bin_um * args.bin_um
    densities = []
    for row in range(rows):
        for column in range(columns):
            free = area - blocked[row][column]
            if free > 0.25 * area:
                densities.append(cells[row][column] / free)
    if not densities or placed == 0:
        sys.exit("local_density.py: no standard cell or no free bin")
    densities.sort()
    share = lambda limit: sum(1 for value in densities if value > limit) / len(densities)
    print(f"{placed} cells in {len(densities)} bins of {args.bin_um:g} um")
    print(f"max {100 * densities[-1]:.1f}%  99th percentile {100 * densities[int(0.99 * len(densities))]:.1f}%  "
          f"mean {100 * sum(densities) / len(densities):.1f}%  bins above 70%: {100 * share(0.70):.2f}%")


if __name__ == "__main__":
    main()
