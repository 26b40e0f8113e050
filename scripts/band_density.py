#!/usr/bin/env python3
"""Cell density of the slice's counter band in a final DEF, fill and taps left out.

    band_density.py DEF LEF... [--band 0.30 0.75]

The band spans the given shares of the logic area's height above the
register-file row, as the slice's floorplan sets it.
"""

import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            cell_class = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         " ".join(filter(None, cell_class.groups())) if cell_class else "")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--band", nargs=2, type=float, default=[0.30, 0.75])
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(m.group(1)) / units, float(m.group(2)) / units, float(m.group(1)) / units + int(m.group(3)) * float(m.group(4)) / units)
            for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    cells = []
    macro_top = 0.0
    for match in re.finditer(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        master, x, y = match.group(1), float(match.group(2)) / units, float(match.group(3)) / units
        if master not in sizes:
            print("band_density: error: no LEF size for %s" % master, file=sys.stderr)
            return 2
        width, height, cell_class = sizes[master]
        if cell_class.startswith("BLOCK"):
            macro_top = max(macro_top, y + height)
        elif "SPACER" not in cell_class and "WELLTAP" not in cell_class:
            cells.append((x, y, width, height))

    # The logic area starts at the first row above the register files.
    logic_rows = sorted({y for _, y, _ in rows if y >= macro_top})
    if not logic_rows:
        print("band_density: error: no row above the register files", file=sys.stderr)
        return 2
    top_row = max(y for _, y, _ in rows)
    row_step = logic_rows[1] - logic_rows[0]
    low = logic_rows[0]
    high = top_row + row_step
    band_low = low + args.band[0] * (high - low)
    band_high = low + args.band[1] * (high - low)
    core_left = min(x for x, _, _ in rows)
    core_right = max(right for _, _, right in rows)

    area = sum(width * height for x, y, width, height in cells if band_low <= y + height / 2 < band_high)
    band_area = (band_high - band_low) * (core_right - core_left)
    print("band_density: %s: band y %.2f to %.2f um, cells %.1f um2 of %.1f um2, %.1f%%"
          % (args.def_file, band_low, band_high, area, band_area, 100.0 * area / band_area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
