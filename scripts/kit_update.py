#!/usr/bin/env python3
"""Write the late kit update as a variant of the installed ASAP7 platform.

The variant bans every cell whose drive suffix is below x1 (xp33, xp5, xp67
and the like) and that drives an output, and raises wire capacitance by 12%
on M1 to M7, both in the layout flow's layer RC and in the extraction rules.
Fill and tap cells drive nothing, so the rule leaves them in. All other
files of the platform are linked, not copied.
"""

import argparse
import gzip
import os
import re
import sys

FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LAYERS = ["M%d" % index for index in range(1, 8)]
CAP_SCALE = 1.12

DRIVE = re.compile(r"x(\d*)p(\d+)[A-Za-z]*_ASAP7_75t_[A-Z]+$")
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
OUTPUT_PIN = re.compile(r"direction\s*:\s*output\s*;")


class KitError(Exception):
    pass


def drive_below_one(name):
    match = DRIVE.search(name)
    if not match:
        return False
    whole = match.group(1)
    return whole in ("", "0")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def write_text(path, text):
    if path.endswith(".gz"):
        # A fixed time stamp keeps the output the same from run to run.
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=1) as packed:
                packed.write(text.encode())
    else:
        with open(path, "w") as plain:
            plain.write(text)


BRACE = re.compile(r"[{}]")


def cell_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return brace.end()
    raise KitError("unbalanced braces after offset %d" % start)


def filter_liberty(text, path):
    """Return the library without banned cells, and the banned and kept names."""
    kept_parts = []
    banned = []
    kept = []
    position = 0
    for match in CELL_START.finditer(text):
        if match.start() < position:
            raise KitError("%s: cell %s starts inside another cell" % (path, match.group(1)))
        name = match.group(1)
        end = cell_end(text, match.start())
        body = text[match.start():end]
        if drive_below_one(name) and OUTPUT_PIN.search(body):
            kept_parts.append(text[position:match.start()])
            banned.append(name)
        else:
            kept_parts.append(text[position:end])
            kept.append(name)
        position = end
    kept_parts.append(text[position:])
    if not banned and not kept:
        raise KitError("%s: no cell found" % path)
    return "".join(kept_parts), banned, kept


def scale_set_rc(text):
    found = set()

    pattern = re.compile(r"set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+\S+\s+(-capacitance\s+)(\S+)")
    lines = []
    for line in text.splitlines():
        match = pattern.search(line)
        if match and match.group(1) in LAYERS:
            layer = match.group(1)
            found.add(layer)
            value = float(match.group(3)) * CAP_SCALE
            line = line[:match.start(3)] + "%.6E" % value + line[match.end(3):]
        elif line.startswith("set_wire_rc"):
            wire = re.search(r"(-capacitance\s+)(\S+)", line)
            if not wire:
                raise KitError("setRC.tcl: no capacitance in '%s'" % line)
            found.add(line.split()[1])
            value = float(wire.group(2)) * CAP_SCALE
            line = line[:wire.start(2)] + "%.6E" % value + line[wire.end(2):]
        lines.append(line)
    missing = [layer for layer in LAYERS + ["-signal", "-clock"] if layer not in found]
    if missing:
        raise KitError("setRC.tcl: no capacitance found for %s" % " ".join(missing))
    return "\n".join(lines) + "\n"


def scale_rules(text):
    """Scale the coupling and fringe columns of every capacitance table of M1 to M7."""
    header = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b")
    lines = text.splitlines()
    scaled_layers = set()
    current = None
    in_table = False
    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            layer = int(match.group(1))
            kind = match.group(2)
            current = layer if (kind != "RESOVER" and 1 <= layer <= 7) else None
            in_table = False
            continue
        if line.startswith("DIST count"):
            in_table = current is not None
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if in_table:
            fields = line.split()
            if len(fields) != 4:
                raise KitError("rules line %d: expected 4 columns, got '%s'" % (index + 1, line))
            for column in (1, 2):
                fields[column] = "%g" % (float(fields[column]) * CAP_SCALE)
            lines[index] = " ".join(fields)
            scaled_layers.add("M%d" % current)
    missing = [layer for layer in LAYERS if layer not in scaled_layers]
    if missing:
        raise KitError("rcx_patterns.rules: no capacitance table for %s" % " ".join(missing))
    return "\n".join(lines) + "\n"


def link_tree(source, target, skip):
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name in skip:
            continue
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(source, name), link)


def build(platform, out):
    # Wire capacitance first, since it fails fast on a layer that is not found
    with open(os.path.join(platform, "setRC.tcl")) as handle:
        set_rc = scale_set_rc(handle.read())
    with open(os.path.join(platform, "rcx_patterns.rules")) as handle:
        rules = scale_rules(handle.read())

    nldm = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(nldm):
        raise KitError("no Liberty folder %s" % nldm)
    names = sorted(os.listdir(nldm))

    # Every flavour, corner and group that the levels use must be there.
    chosen = {}
    for flavour in FLAVOURS:
        for corner in CORNERS:
            for group in GROUPS:
                prefix = "asap7sc7p5t_%s_%s_%s_nldm_" % (group, flavour, corner)
                files = [name for name in names if name.startswith(prefix) and re.search(r"\.lib(\.gz)?$", name)]
                if not files:
                    raise KitError("no Liberty for %s %s %s in %s" % (group, flavour, corner, nldm))
                chosen[(flavour, corner, group)] = files

    out_nldm = os.path.join(out, "lib", "NLDM")
    os.makedirs(out_nldm, exist_ok=True)
    rewritten = {name for files in chosen.values() for name in files}
    link_tree(nldm, out_nldm, rewritten)

    banned_by_flavour = {flavour: set() for flavour in FLAVOURS}
    kept_by_flavour = {flavour: set() for flavour in FLAVOURS}
    for (flavour, corner, group), files in sorted(chosen.items()):
        for name in files:
            with open_text(os.path.join(nldm, name)) as handle:
                text = handle.read()
            filtered, banned, kept = filter_liberty(text, name)
            banned_by_flavour[flavour].update(banned)
            kept_by_flavour[flavour].update(kept)
            target = os.path.join(out_nldm, name)
            if os.path.lexists(target):
                os.remove(target)
            write_text(target, filtered)

    for flavour in FLAVOURS:
        if not banned_by_flavour[flavour]:
            raise KitError("the rule bans no %s cell; the library names do not follow the kit" % flavour)

    # The rest of the platform, linked
    lib = os.path.join(platform, "lib")
    link_tree(lib, os.path.join(out, "lib"), {"NLDM"})
    link_tree(platform, out, {"lib", "setRC.tcl", "rcx_patterns.rules"})

    with open(os.path.join(out, "setRC.tcl"), "w") as handle:
        handle.write("# Layer RC of the late kit update: capacitance x%.2f on %s-%s\n" % (CAP_SCALE, LAYERS[0], LAYERS[-1]))
        handle.write(set_rc)
    with open(os.path.join(out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)

    return banned_by_flavour, kept_by_flavour


def base_function(name):
    return re.sub(r"x\d*p?\d+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder of the updated platform")
    parser.add_argument("--banned", required=True, help="list of banned cells to write")
    args = parser.parse_args()

    try:
        banned, kept = build(args.platform, args.out)
    except (KitError, OSError, ValueError) as error:
        print("kit_update: error: %s" % error, file=sys.stderr)
        return 1

    with open(args.banned, "w") as handle:
        handle.write("# Cells banned by the late kit update (drive below x1, with an output), generated by scripts/kit_update.py\n")
        for flavour in FLAVOURS:
            for name in sorted(banned[flavour]):
                handle.write(name + "\n")

    for flavour in FLAVOURS:
        allowed = {base_function(name) for name in kept[flavour]}
        orphans = sorted({base_function(name) for name in banned[flavour]} - allowed)
        total = len(banned[flavour]) + len(kept[flavour])
        print("kit_update: %s bans %d of %d cells; %d functions have no allowed size: %s"
              % (flavour, len(banned[flavour]), total, len(orphans), " ".join(orphans)))
    print("kit_update: wire capacitance x%.2f on %s to %s, in setRC.tcl and rcx_patterns.rules" % (CAP_SCALE, LAYERS[0], LAYERS[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
