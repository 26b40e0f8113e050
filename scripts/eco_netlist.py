#!/usr/bin/env python3
"""Apply the kit update's cell map to a synthesized netlist.

    eco_netlist.py --map CELL_MAP --table REBUILD_TABLE --out OUT.v IN.v

Banned cells are swapped or rebuilt exactly as the layout ECO does, so the
result is the synthesized netlist in the update's cells, which the ECO's
sign-off compares its final netlist with.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
GATE = re.compile(r"^(\w+)=(\w+)\(([^)]*)\)$")


def read_map(path):
    mapping = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[1] in ("swap", "rebuild"):
                mapping[words[0]] = (words[1], words[2])
    if not mapping:
        sys.exit("eco_netlist: error: %s maps no cell" % path)
    return mapping


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            gates = []
            for word in words[1:]:
                match = GATE.match(word)
                if not match:
                    sys.exit("eco_netlist: error: cannot read gate '%s'" % word)
                pins = [tuple(item.split("=")) for item in match.group(3).split(",")]
                gates.append((match.group(1), match.group(2), pins))
            table[words[0]] = gates
    return table


def derived(name, suffix):
    if name.startswith("\\"):
        return name.rstrip() + suffix + " "
    return name + suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    mapping = read_map(args.map)
    table = read_table(args.table)
    with open(args.netlist) as handle:
        text = handle.read()

    counts = {"swap": 0, "rebuild": 0, "added": 0}

    def replace(match):
        indent, cell, name, body = match.groups()
        if cell not in mapping:
            return match.group(0)
        action, target = mapping[cell]
        if action == "swap":
            counts["swap"] += 1
            return "%s%s %s(%s);" % (indent, target, name, body)
        flavour = re.search(r"_ASAP7_75t_[A-Z]+$", cell).group(0)
        nets = {pin: net for pin, net in CONNECTION.findall(body)}
        if not nets:
            sys.exit("eco_netlist: error: %s %s has no connections that can be read" % (cell, name.strip()))
        lines = []
        for index, (output, gate_cell, pins) in enumerate(table[target], 1):
            if output not in nets:
                nets[output] = derived(name, "_eco_" + output)
                lines.append("%swire %s;" % (indent, nets[output]))
            connections = [".Y(%s)" % nets[output]] + [".%s(%s)" % (pin, nets[net]) for pin, net in pins]
            lines.append("%s%s%s %s (%s);" % (indent, gate_cell, flavour, derived(name, "_eco%d" % index), ", ".join(connections)))
            counts["added"] += 1
        counts["rebuild"] += 1
        return "\n".join(lines)

    result = INSTANCE.sub(replace, text)
    left = [cell for cell in mapping if re.search(r"^\s*%s\s" % re.escape(cell), result, re.M)]
    if left:
        sys.exit("eco_netlist: error: banned cells are left: %s" % " ".join(left[:5]))
    with open(args.out, "w") as handle:
        handle.write(result)
    print("eco_netlist: %d cells swapped, %d rebuilt into %d cells" % (counts["swap"], counts["rebuild"], counts["added"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
