#!/usr/bin/env python3
"""Layout picture of the record timestamp ECO, drawn from a DEF.

    eco2_image.py --def FILE --out PNG [--cells LIST] [--repairs LIST] [--congestion RPT]
                  [--window X0,Y0,X1,Y1] [--width PIXELS]

Old cells are grey, the slices and memories are outlined, the change's cells
(from the edit stage's list) are yellow, its clock buffers red, the cells
that the repairs added (from their lists) cyan, and the global routes'
congested gcells, if a report is given, magenta. The window is in um.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

GREY = (90, 90, 90)
BLOCK = (150, 200, 230)
YELLOW = (255, 230, 0)
RED = (255, 40, 40)
CYAN = (0, 230, 230)
MAGENTA = (255, 0, 255)


def read_def(path):
    units = None
    die = None
    cells = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    if units is None or die is None or not cells:
        raise ValueError("%s: no units, die area or placed components" % path)
    return units, die, cells


def read_list(path, column=0):
    names = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            names[fields[column]] = fields
    return names


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the blocks' sizes")
    parser.add_argument("--cells", help="the edit stage's list: INSTANCE CLASS BLOCK")
    parser.add_argument("--repairs", action="append", default=[], help="a repair stage's list: INSTANCE CHANGE CLASS")
    parser.add_argument("--congestion", help="a congestion report of the global routes")
    parser.add_argument("--window", help="X0,Y0,X1,Y1 in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        units, die, cells = read_def(options.def_file)
        sizes = read_lef_sizes(options.lef)
        change = read_list(options.cells) if options.cells else {}
        added = {}
        for path in options.repairs:
            for name, fields in read_list(path).items():
                if len(fields) >= 3 and fields[1] == "added":
                    added[name] = fields
    except (OSError, ValueError, IndexError) as error:
        print("eco2_image: error: %s" % error)
        return 2

    if options.window:
        x0, y0, x1, y1 = [float(value) * units for value in options.window.split(",")]
    else:
        x0, y0, x1, y1 = die
    scale = options.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, options.width, 3), dtype=numpy.uint8)

    def to_pixel(x, y):
        return int((x - x0) * scale), int(height - 1 - (y - y0) * scale)

    def dot(x, y, colour, radius):
        column, row = to_pixel(x, y)
        image[max(row - radius, 0):max(min(row + radius + 1, height), 0),
              max(column - radius, 0):max(min(column + radius + 1, options.width), 0)] = colour

    def outline(bx0, by0, bx1, by1, colour):
        c0, r1 = to_pixel(bx0, by0)
        c1, r0 = to_pixel(bx1, by1)
        c0, c1 = max(c0, 0), min(c1, options.width - 1)
        r0, r1 = max(r0, 0), min(r1, height - 1)
        if c0 > c1 or r0 > r1:
            return
        image[r0, c0:c1 + 1] = colour
        image[r1, c0:c1 + 1] = colour
        image[r0:r1 + 1, c0] = colour
        image[r0:r1 + 1, c1] = colour

    marked = []
    for name, master, x, y in cells:
        if FILL.match(master):
            continue
        if master in sizes and (master.startswith("fake") or master.startswith("ffx_")):
            width, tall = sizes[master]
            outline(x, y, x + width * units, y + tall * units, BLOCK)
            continue
        if name in change:
            marked.append((x, y, RED if change[name][1] == "clock" else YELLOW))
        elif name in added:
            marked.append((x, y, CYAN))
        else:
            dot(x, y, GREY, 0)
    radius = max(1, int(round(0.6 * units * scale)))
    for x, y, colour in marked:
        dot(x, y, colour, radius)

    if options.congestion:
        try:
            with open(options.congestion) as handle:
                for match in re.finditer(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", handle.read()):
                    bx0, by0, bx1, by1 = [float(value) * units for value in match.groups()]
                    outline(bx0, by0, bx1, by1, MAGENTA)
        except OSError as error:
            print("eco2_image: error: %s" % error)
            return 2

    outline(die[0], die[1], die[2], die[3], (200, 200, 200))
    write_png(options.out, image)
    print("eco2_image: %s, %d cells marked" % (options.out, len(marked)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
