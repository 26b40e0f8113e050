#!/usr/bin/env python3
"""Targets of the record timestamp ECO, from the signed and the ECO layout."""

import argparse
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

from check_eco import InputError, count_banned, read_banned, read_blocks

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeram", "fakeregfile")
SLICE = "ffx_slice"
MACRO_COUNT = 5
SLICE_COUNT = 4

EDIT_CLASSES = ("change", "clock")
CHANGES = ("added", "removed", "resized", "moved")
REPAIR_CLASSES = ("electrical", "setup", "hold", "legalization", "routed")
FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved",
           "nets_rerouted", "nets_added", "nets_removed", "nets_reconnected")

PLACED = ("PLACED", "FIXED", "COVER")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
NEW_SEGMENT = re.compile(r"\s+NEW\s+")
SHAPE = re.compile(r"\+ (?:LAYER|POLYGON|VIA) [^+]*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHOWN = 20


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def section(text, name, path):
    header = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not header:
        raise InputError("%s has no %s section" % (path, name))
    end = text.find("\nEND %s" % name, header.end())
    if end < 0:
        raise InputError("%s: %s section has no end" % (path, name))
    return int(header.group(1)), header.start(), text[header.end():end]


def statements(body, count, name, path, fields=-1):
    """The section's statements as tokens (the first fields only, if given), checked against the header count."""
    pieces = body.split(";")
    if pieces[-1].strip():
        raise InputError("%s: %s ends in an unterminated statement: %s" % (path, name, pieces[-1].strip()[:80]))
    found = []
    for piece in pieces[:-1]:
        tokens = piece.split(None, fields)
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError("%s: can't parse %s statement: %s" % (path, name, " ".join(tokens)[:80]))
        found.append((tokens, piece))
    if len(found) != count:
        raise InputError("%s: read %d of %d %s" % (path, len(found), count, name.lower()))
    return found


def placement(tokens, start, path):
    """(x, y, orientation) after the first placement keyword, None if unplaced."""
    for index in range(start, len(tokens)):
        if tokens[index] in PLACED:
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (IndexError, ValueError):
                raise InputError("%s: can't parse placement of %s" % (path, tokens[1]))
        if tokens[index] == "UNPLACED":
            return None
    return None


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}

    component_count, first_section, body = section(text, "COMPONENTS", path)
    header = text[:first_section]
    for keyword in ("UNITS", "DIEAREA"):
        found = re.search(r"^%s\b[^;]*;" % keyword, header, re.M)
        if not found:
            raise InputError("%s has no %s statement" % (path, keyword))
        layout[keyword.lower()] = " ".join(found.group(0).split())
    layout["rows"] = [" ".join(row.split()) for row in re.findall(r"^ROW\b[^;]*;", header, re.M)]
    if not layout["rows"]:
        raise InputError("%s has no ROW statement" % path)
    points = [int(value) for value in re.findall(r"-?\d+", layout["diearea"].split(None, 1)[1])]
    if len(points) < 4 or len(points) % 2:
        raise InputError("%s: can't parse %s" % (path, layout["diearea"]))
    xs, ys = points[0::2], points[1::2]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))

    # Cells
    cells = {}
    physical = 0
    for tokens, _ in statements(body, component_count, "COMPONENTS", path, fields=3):
        if len(tokens) < 3:
            raise InputError("%s: component %s has no master" % (path, tokens[1]))
        master = tokens[2]
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        tokens = tokens[:3] + (tokens[3].split() if len(tokens) > 3 else [])
        name = plain(tokens[1])
        if name in cells:
            raise InputError("%s: component %s appears twice" % (path, name))
        cells[name] = (master, placement(tokens, 3, path))
    layout["cells"] = cells
    layout["physical"] = physical

    # Ports
    pin_count, _, body = section(text, "PINS", path)
    pins = {}
    for tokens, _ in statements(body, pin_count, "PINS", path):
        if tokens[1] in pins:
            raise InputError("%s: pin %s appears twice" % (path, tokens[1]))
        statement = " ".join(tokens[2:])
        use = re.search(r"\+ USE (\S+)", statement)
        pins[tokens[1]] = {"text": statement, "use": use.group(1) if use else "SIGNAL",
                           "place": placement(tokens, 2, path), "shapes": SHAPE.findall(statement)}
    layout["pins"] = pins

    # Nets: connections and wiring apart, wiring segments in any order
    net_count, _, body = section(text, "NETS", path)
    nets = {}
    for tokens, piece in statements(body, net_count, "NETS", path, fields=2):
        wiring = WIRING.search(piece)
        head = piece[:wiring.start()] if wiring else piece
        attributes = head.find("+")
        connections = head if attributes < 0 else head[:attributes]
        connected = hash(tuple(sorted(CONNECTION.findall(connections))))
        if wiring:
            segments = NEW_SEGMENT.split(piece[wiring.start():])
            routed = hash(" ".join(sorted(" ".join(segment.split()) for segment in segments)))
        else:
            routed = None
        name = plain(tokens[1])
        if name in nets:
            raise InputError("%s: net %s appears twice" % (path, name))
        nets[name] = (connected, routed)
    layout["nets"] = nets
    return layout


def read_def(path):
    layout = read_layout(path)
    layout["blocks"] = read_blocks(path)
    return layout


def edge_orders(layout):
    """Signal ports by nearest die edge, in order along the edge."""
    x0, y0, x1, y1 = layout["die"]
    edges = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            edges.setdefault("unplaced", []).append((name, name))
            continue
        x, y, _ = pin["place"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = (y, x) if edge in ("west", "east") else (x, y)
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def read_classes(path, edit):
    """Entries of one stage's list: instance -> change -> set of classes."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise InputError("%s:%d: expected 3 fields: %s" % (path, number, line.strip()))
            if edit:
                instance, kind, _ = fields
                if kind not in EDIT_CLASSES:
                    raise InputError("%s:%d: unknown class %s" % (path, number, kind))
                change = "any"
            else:
                instance, change, kind = fields
                if change not in CHANGES:
                    raise InputError("%s:%d: unknown change %s" % (path, number, change))
                if kind not in REPAIR_CLASSES:
                    raise InputError("%s:%d: unknown class %s" % (path, number, kind))
            entries.setdefault(plain(instance), {}).setdefault(change, set()).add(kind)
    if edit and not entries:
        raise InputError("%s lists no instance" % path)
    return entries


def place_text(place):
    return "unplaced" if place is None else "( %d %d ) %s" % place


def block_text(block):
    return "missing" if block is None else "%s ( %d %d ) %s" % block


def describe(name, kinds, signed, eco):
    parts = []
    if "added" in kinds:
        parts.append("added %s" % eco[name][0])
    if "removed" in kinds:
        parts.append("removed %s" % signed[name][0])
    if "resized" in kinds:
        parts.append("resized %s -> %s" % (signed[name][0], eco[name][0]))
    if "moved" in kinds:
        parts.append("moved %s -> %s" % (place_text(signed[name][1]), place_text(eco[name][1])))
    return "%s: %s" % (name, ", ".join(parts))


def parse_limit(text):
    name, _, value = text.partition("=")
    if name not in FIGURES:
        raise argparse.ArgumentTypeError("unknown figure %s (one of %s)" % (name, ", ".join(FIGURES)))
    try:
        limit = int(value)
    except ValueError:
        raise argparse.ArgumentTypeError("%s: limit %r is not a whole number" % (name, value))
    if limit < 0:
        raise argparse.ArgumentTypeError("%s: limit %d is negative" % (name, limit))
    return name, limit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signed", required=True, help="signed DEF, the ECO's start")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--netlist", required=True, help="the ECO's netlist")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--edit-cells", action="append", default=[], help="edit stage's list: INSTANCE CLASS BLOCK")
    parser.add_argument("--repair-cells", action="append", default=[],
                        help="a repair stage's list: INSTANCE CHANGE CLASS")
    parser.add_argument("--max", action="append", default=[], type=parse_limit, metavar="FIGURE=N")
    parser.add_argument("--report")
    args = parser.parse_args()

    started = time.time()
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    results = []

    def judge(target, passed, message, details=()):
        results.append((target, passed))
        print("check_eco2: %s %s: %s" % ("pass" if passed else "FAIL", target, message))
        for line in list(details)[:SHOWN]:
            print("check_eco2:   %s" % line)

    try:
        banned = read_banned(args.banned)
        edit = {}
        for path in args.edit_cells:
            for name, changes in read_classes(path, True).items():
                edit.setdefault(name, set()).update(changes["any"])
        repair = {}
        for path in args.repair_cells:
            for name, changes in read_classes(path, False).items():
                for change, kinds in changes.items():
                    repair.setdefault(name, {}).setdefault(change, set()).update(kinds)
        # The two layouts are read side by side, which halves the run time on 115 MB files.
        with ProcessPoolExecutor(max_workers=2) as pool:
            signed, eco = pool.map(read_def, (args.signed, args.eco))
        netlist_cells, netlist_banned = count_banned(args.netlist, banned)
        signed_blocks, eco_blocks = signed["blocks"], eco["blocks"]
        macros = [name for name, block in signed_blocks.items() if block[0].startswith(MACROS)]
        slices = [name for name, block in signed_blocks.items() if block[0] == SLICE]
        if len(macros) != MACRO_COUNT or len(slices) != SLICE_COUNT:
            raise InputError("%s holds %d macros and %d slices, not %d and %d" % (
                args.signed, len(macros), len(slices), MACRO_COUNT, SLICE_COUNT))
    except (InputError, OSError, UnicodeDecodeError, BrokenProcessPool) as error:
        print("check_eco2: error: %s" % error, file=sys.stderr)
        return 2

    # Outline
    differences = []
    for keyword in ("units", "diearea"):
        if signed[keyword] != eco[keyword]:
            differences.append("%s -> %s" % (signed[keyword], eco[keyword]))
    if signed["rows"] != eco["rows"]:
        changed = [pair for pair in zip(signed["rows"], eco["rows"]) if pair[0] != pair[1]]
        differences.append("rows: %d signed, %d ECO, %d differ" % (len(signed["rows"]), len(eco["rows"]), len(changed)))
        differences.extend("%s -> %s" % pair for pair in changed[:3])
    if differences:
        judge("outline", False, "die area or rows differ from the signed layout", differences)
    else:
        judge("outline", True, "%s and %d rows as signed" % (eco["diearea"].rstrip(" ;"), len(eco["rows"])))

    # Pins
    differences = []
    for name in sorted(set(signed["pins"]) | set(eco["pins"])):
        before, after = signed["pins"].get(name), eco["pins"].get(name)
        if before is None or after is None:
            differences.append("%s is %s" % (name, "new" if before is None else "missing"))
        elif before["text"] != after["text"]:
            if before["place"] != after["place"]:
                differences.append("%s placed %s -> %s" % (name, place_text(before["place"]), place_text(after["place"])))
            elif before["shapes"] != after["shapes"]:
                differences.append("%s shapes %s -> %s" % (name, " ".join(before["shapes"]).strip(),
                                                            " ".join(after["shapes"]).strip()))
            else:
                differences.append("%s: %s -> %s" % (name, before["text"][:60], after["text"][:60]))
    if differences:
        judge("pins", False, "%d of %d ports differ from the signed layout" % (len(differences), len(signed["pins"])),
              differences)
    else:
        judge("pins", True, "all %d ports keep their shapes and placement" % len(signed["pins"]))

    signed_edges, eco_edges = edge_orders(signed), edge_orders(eco)
    differences = []
    for edge in sorted(set(signed_edges) | set(eco_edges)):
        before, after = signed_edges.get(edge, []), eco_edges.get(edge, [])
        if before != after:
            index = next((i for i, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            differences.append("%s edge: %d ports signed, %d ECO, first difference at %d (%s -> %s)" % (
                edge, len(before), len(after), index + 1,
                before[index] if index < len(before) else "none", after[index] if index < len(after) else "none"))
    counts = ", ".join("%s %d" % (edge, len(names)) for edge, names in sorted(signed_edges.items()))
    if differences:
        judge("pin_order", False, "ports out of the signed order on %d of %d edges" % (
            len(differences), len(set(signed_edges) | set(eco_edges))), differences)
    else:
        judge("pin_order", True, "signal ports in the signed order on every edge (%s)" % counts)

    # Macros and slices
    differences = ["%s %s -> %s" % (name, block_text(block), block_text(eco_blocks.get(name)))
                   for name, block in sorted(signed_blocks.items()) if eco_blocks.get(name) != block]
    differences += ["%s is new" % name for name in sorted(set(eco_blocks) - set(signed_blocks))]
    if differences:
        judge("blocks", False, "%d of %d macros and slices differ from the signed layout" % (
            len(differences), len(signed_blocks)), differences)
    else:
        judge("blocks", True, "all %d macros and %d slices keep master, place and orientation" % (
            len(macros), len(slices)))

    # Banned cells, in the netlist and in the layout
    layout_banned = {}
    for master, _ in eco["cells"].values():
        if master in banned:
            layout_banned[master] = layout_banned.get(master, 0) + 1
    found = sum(netlist_banned.values())
    placed = sum(layout_banned.values())
    if found or placed:
        worst = sorted(netlist_banned.items(), key=lambda pair: -pair[1])[:5]
        judge("banned", False, "%d of %d netlist instances and %d layout cells are banned cells (%s)" % (
            found, netlist_cells, placed, ", ".join("%s %d" % pair for pair in worst) or "layout only"),
            ["layout %s %d" % pair for pair in sorted(layout_banned.items())])
    else:
        judge("banned", True, "none of %d netlist instances and %d layout cells is a banned cell" % (
            netlist_cells, len(eco["cells"])))

    # Figures
    before, after = signed["cells"], eco["cells"]
    changes = {}
    for name in set(before) | set(after):
        if name not in before:
            kinds = {"added"}
        elif name not in after:
            kinds = {"removed"}
        else:
            kinds = set()
            if before[name][0] != after[name][0]:
                kinds.add("resized")
            if before[name][1] != after[name][1]:
                kinds.add("moved")
        if kinds:
            changes[name] = kinds
    figures = {"cells_%s" % kind: sum(1 for kinds in changes.values() if kind in kinds) for kind in CHANGES}
    old_nets, new_nets = signed["nets"], eco["nets"]
    common = set(old_nets) & set(new_nets)
    figures["nets_rerouted"] = sum(1 for name in common if old_nets[name][1] != new_nets[name][1])
    figures["nets_added"] = len(set(new_nets) - set(old_nets))
    figures["nets_removed"] = len(set(old_nets) - set(new_nets))
    figures["nets_reconnected"] = sum(1 for name in common if old_nets[name][0] != new_nets[name][0])
    print("check_eco2: figures: " + ", ".join("%s %d" % (name, figures[name]) for name in FIGURES))
    print("check_eco2: fill and tap cells (FILLER*, DECAP*, TAPCELL*) left out: %d signed, %d ECO" % (
        signed["physical"], eco["physical"]))

    # Classes
    by_class = {kind: 0 for kind in EDIT_CLASSES + REPAIR_CLASSES}
    unclassified = []
    for name in sorted(changes):
        kinds = changes[name]
        entries = repair.get(name, {})
        classes = set(edit.get(name, ()))
        for kind in kinds:
            classes.update(entries.get(kind, ()))
        missing = set() if name in edit else {kind for kind in kinds if kind not in entries}
        if missing:
            unclassified.append(describe(name, missing, before, after))
        for kind in classes:
            by_class[kind] += 1
    idle = sorted(name for name in set(edit) | set(repair) if name not in changes)
    print("check_eco2: instances by class: " + ", ".join("%s %d" % pair for pair in by_class.items())
          + ", unclassified %d" % len(unclassified))
    if idle:
        print("check_eco2: warning: %d class entries name instances that did not change (%s%s)" % (
            len(idle), ", ".join(idle[:5]), ", ..." if len(idle) > 5 else ""))
    if unclassified:
        judge("classes", False, "%d of %d changed instances have no class entry" % (len(unclassified), len(changes)),
              unclassified)
    else:
        judge("classes", True, "all %d changed instances have a class entry" % len(changes))

    # Limits
    for name, limit in args.max:
        judge("max_%s" % name, figures[name] <= limit, "%s %d, limit %d" % (name, figures[name], limit))

    failed = [target for target, passed in results if not passed]
    if args.report:
        with open(args.report, "w") as report:
            report.write("Record timestamp ECO check: %s\n\n" % ("FAIL " + " ".join(failed) if failed else "pass"))
            report.write("Signed layout  %s\nECO layout     %s\nECO netlist    %s\n\n" % (
                args.signed, args.eco, args.netlist))
            for target, passed in results:
                report.write("%-22s %s\n" % (target, "pass" if passed else "FAIL"))
            report.write("\nFigures (fill and tap cells left out: %d signed, %d ECO)\n" % (
                signed["physical"], eco["physical"]))
            limits = dict(args.max)
            for name in FIGURES:
                report.write("%-22s %7d%s\n" % (name, figures[name],
                                                "  limit %d" % limits[name] if name in limits else ""))
            report.write("\nChanged instances by class (%d changed, each counted in every class that covers it)\n"
                         % len(changes))
            for kind, count in by_class.items():
                report.write("%-22s %7d\n" % (kind, count))
            report.write("%-22s %7d\n" % ("unclassified", len(unclassified)))
            report.write("%-22s %7d\n" % ("entries, no change", len(idle)))
    print("check_eco2: %s in %.1f s" % ("FAIL " + " ".join(failed) if failed else "pass", time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
