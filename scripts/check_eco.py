#!/usr/bin/env python3
"""Targets of the kit update ECO: no banned cell in any final netlist, and
every macro and slice where the signed layout has it.

    check_eco.py --banned LIST --netlist NAME=FILE... --layout NAME=SIGNED_DEF,ECO_DEF...

Exit 0 when both targets hold, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]./]*)\s*\(", re.M)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def read_banned(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        raise InputError("%s lists no banned cell" % path)
    return names


def count_banned(path, banned):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    cells = 0
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cells += 1
        if master in banned:
            counts[master] = counts.get(master, 0) + 1
    if cells == 0:
        raise InputError("%s holds no cell instance" % path)
    return cells, counts


def read_blocks(path):
    """Instances of block masters (macros and slices) with place and orientation."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("%s has no COMPONENTS section" % path)
    blocks = {}
    total = 0
    for match in COMPONENT.finditer(section.group(2)):
        total += 1
        name, master, rest = match.groups()
        if not re.match(r"(fakeram|fakeregfile|ffx_slice)", master):
            continue
        place = PLACEMENT.search(rest)
        if not place:
            raise InputError("%s: block %s has no placement" % (path, name))
        blocks[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if total != int(section.group(1)):
        raise InputError("%s: read %d of %s components" % (path, total, section.group(1)))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--banned", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="NAME=FILE")
    parser.add_argument("--layout", action="append", default=[], help="NAME=SIGNED_DEF,ECO_DEF")
    args = parser.parse_args()
    if not args.netlist and not args.layout:
        print("check_eco: error: give at least one --netlist or --layout", file=sys.stderr)
        return 2

    failures = 0
    try:
        banned = read_banned(args.banned)
        for item in args.netlist:
            name, path = item.split("=", 1)
            cells, counts = count_banned(path, banned)
            found = sum(counts.values())
            if found:
                failures += 1
                worst = ", ".join("%s %d" % pair for pair in sorted(counts.items(), key=lambda pair: -pair[1])[:5])
                print("check_eco: FAIL %s: %d of %d instances are banned cells (%s)" % (name, found, cells, worst))
            else:
                print("check_eco: pass %s: none of %d instances is a banned cell" % (name, cells))

        for item in args.layout:
            name, paths = item.split("=", 1)
            signed_path, eco_path = paths.split(",")
            signed = read_blocks(signed_path)
            eco = read_blocks(eco_path)
            if not signed:
                raise InputError("%s has no macro or slice" % signed_path)
            moved = []
            for instance, place in sorted(signed.items()):
                if eco.get(instance) != place:
                    moved.append("%s %s -> %s" % (instance, place, eco.get(instance, "missing")))
            for instance in sorted(set(eco) - set(signed)):
                moved.append("%s is new" % instance)
            if moved:
                failures += 1
                print("check_eco: FAIL %s: %d of %d blocks differ from the signed layout" % (name, len(moved), len(signed)))
                for line in moved[:10]:
                    print("check_eco:   %s" % line)
            else:
                print("check_eco: pass %s: all %d macros and slices keep place and orientation" % (name, len(signed)))
    except (InputError, OSError, ValueError) as error:
        print("check_eco: error: %s" % error, file=sys.stderr)
        return 2

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
