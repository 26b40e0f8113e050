#!/usr/bin/env python3
"""Map every banned cell of the kit update to its replacement, and prove each rebuild.

A banned cell takes the smallest allowed cell (least area) with the same
pins and the same output functions in its flavour. A function that keeps no
allowed size is rebuilt by the gates of the rebuild table, and every such
rebuild is compared with the banned cell's function on all input values.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
PIN_START = re.compile(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
GATE = re.compile(r"^(\w+)=(\w+)\(([^)]*)\)$")


class MapError(Exception):
    pass


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return brace.end()
    raise MapError("unbalanced braces after offset %d" % start)


def read_cells(folder, flavour):
    cells = {}
    for group in GROUPS:
        files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavour))))
        if not files:
            raise MapError("no %s %s Liberty at SS in %s" % (group, flavour, folder))
        path = files[0]
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_START.finditer(text):
            body = text[match.start():group_end(text, match.start())]
            area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
            pins = {}
            for pin in PIN_START.finditer(body):
                pin_body = body[pin.start():group_end(body, pin.start())]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            cells[match.group(1)] = {"area": area, "pins": pins}
    return cells


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else "values[%r]" % m.group(1), text)
    return bool(eval(text, {"values": values}))


def signature(cell):
    return tuple(sorted((name, direction, function) for name, (direction, function) in cell["pins"].items()))


def base_name(name):
    return re.sub(r"x\d*p?\d+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", name)


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            gates = []
            for word in words[1:]:
                match = GATE.match(word)
                if not match:
                    raise MapError("%s:%d: cannot read gate '%s'" % (path, number, word))
                connections = dict(item.split("=") for item in match.group(3).split(","))
                gates.append((match.group(1), match.group(2), connections))
            table[words[0]] = gates
    return table


def prove_rebuild(banned_name, banned, gates, allowed, suffix):
    inputs = sorted(name for name, (direction, _) in banned["pins"].items() if direction == "input")
    outputs = {name: function for name, (direction, function) in banned["pins"].items() if direction == "output"}
    driven = [gate[0] for gate in gates]
    for output in outputs:
        if output not in driven:
            raise MapError("%s: the rebuild drives no %s" % (banned_name, output))
    for output_net, cell, connections in gates:
        full = "%s_ASAP7_75t_%s" % (cell, suffix)
        if full not in allowed:
            raise MapError("%s: rebuild cell %s is not an allowed cell" % (banned_name, full))
        cell_inputs = {name for name, (direction, _) in allowed[full]["pins"].items() if direction == "input"}
        if set(connections) != cell_inputs:
            raise MapError("%s: %s takes pins %s, the rebuild gives %s"
                           % (banned_name, full, " ".join(sorted(cell_inputs)), " ".join(sorted(connections))))
    for bits in itertools.product([False, True], repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for output_net, cell, connections in gates:
            full = "%s_ASAP7_75t_%s" % (cell, suffix)
            function = [f for _, (d, f) in allowed[full]["pins"].items() if d == "output"][0]
            local = {}
            for pin, net in connections.items():
                if net not in values:
                    raise MapError("%s: net %s is used before it is driven" % (banned_name, net))
                local[pin] = values[net]
            values[output_net] = evaluate(function, local)
        for output, function in outputs.items():
            if values[output] != evaluate(function, values):
                raise MapError("%s: the rebuild differs at %s for %s" % (banned_name, output, dict(zip(inputs, map(int, bits)))))
    return 2 ** len(inputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--original", required=True, help="Liberty folder of the installed kit")
    parser.add_argument("--updated", required=True, help="Liberty folder of the kit update")
    parser.add_argument("--table", required=True, help="rebuild table")
    parser.add_argument("--out", required=True, help="cell map to write")
    args = parser.parse_args()

    lines = ["# Replacement of each banned cell, generated by scripts/eco_cell_map.py from the kit update"]
    try:
        table = read_table(args.table)
        for flavour, suffix in FLAVOURS.items():
            original = read_cells(args.original, flavour)
            allowed = read_cells(args.updated, flavour)
            banned = sorted(set(original) - set(allowed))
            if not banned:
                raise MapError("the update bans no %s cell" % flavour)
            swaps = rebuilds = rows = 0
            for name in banned:
                matches = [other for other in allowed if signature(allowed[other]) == signature(original[name])]
                if matches:
                    best = min(matches, key=lambda other: (allowed[other]["area"], other))
                    lines.append("%s swap %s" % (name, best))
                    swaps += 1
                    continue
                function = base_name(name)
                if function not in table:
                    raise MapError("%s has no allowed size and no rebuild in the table" % name)
                rows += prove_rebuild(name, original[name], table[function], allowed, suffix)
                lines.append("%s rebuild %s" % (name, function))
                rebuilds += 1
            print("eco_cell_map: %s: %d banned, %d swapped, %d rebuilt, rebuilds equal on all %d input values"
                  % (flavour, len(banned), swaps, rebuilds, rows))
    except (MapError, OSError, KeyError, SyntaxError) as error:
        print("eco_cell_map: error: %s" % error, file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
