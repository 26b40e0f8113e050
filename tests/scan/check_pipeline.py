#!/usr/bin/env python3
"""Slice chains seen from the top: each must be its slice's chain and the top's pipeline flops."""

import argparse
import fnmatch
import os
import sys

SLICES = 4
# The scan stitch's pipeline flops, and the top's RTL flops in front of the
# slices' scan inputs
PIPELINE = ("scan_pipe*", "\\slice_scan_in[[]*")


def read_chains(folder):
    """Flops of each traced chain, from scan_in to scan_out, as the tracer wrote them."""
    chains = {}
    with open(os.path.join(folder, "flops.txt")) as handle:
        for line in handle:
            chain, position, flop = line.split(None, 2)
            chains.setdefault(int(chain), []).append((int(position), flop.strip()))
    return {chain: [flop for _, flop in sorted(flops)] for chain, flops in chains.items()}


def split_flop(name):
    """(instance, flop) for a flop inside a block at the top, (None, name) for one of the top's own."""
    if name.startswith("\\") or "." not in name:
        return None, name
    return tuple(name.split(".", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_trace", help="output folder of the slice's trace")
    parser.add_argument("top_trace", help="output folder of the top's trace")
    arguments = parser.parse_args()

    try:
        slice_chains = read_chains(arguments.slice_trace)
        top_chains = read_chains(arguments.top_trace)
    except (OSError, ValueError) as error:
        print(f"scan_pipeline: FAIL trace not read: {error}")
        return 2

    per_slice = len(slice_chains)
    faults = 0
    counts = set()
    seen = {}
    for chain in range(SLICES * per_slice):
        flops = top_chains.get(chain, [])
        inner = [split_flop(flop) for flop in flops if split_flop(flop)[0]]
        own = [flop for flop in flops if not split_flop(flop)[0]]
        instances = sorted({instance for instance, _ in inner})
        problems = []
        if not flops:
            problems.append("not traced")
        elif len(instances) != 1:
            problems.append(f"flops of {len(instances)} slices ({', '.join(instances) or 'none'})")
        else:
            if [flop for _, flop in inner] != slice_chains.get(chain % per_slice):
                problems.append(f"the flops in {instances[0]} are not its chain {chain % per_slice}")
            elif (instances[0], chain % per_slice) in seen:
                problems.append(f"{instances[0]} chain {chain % per_slice} is also chain {seen[instances[0], chain % per_slice]}")
            else:
                seen[instances[0], chain % per_slice] = chain
        strangers = [flop for flop in own if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in PIPELINE)]
        if strangers:
            problems.append(f"top flops that are not pipeline flops: {', '.join(strangers[:3])}")
        if flops and not own:
            problems.append("no pipeline flop")
        counts.add(len(own))

        if problems:
            faults += 1
            print(f"scan_pipeline: chain {chain} FAIL {'; '.join(problems)}")
        else:
            slice_length = len(flops) - len(own)
            print(f"scan_pipeline: chain {chain} PASS {instances[0]} chain {chain % per_slice} ({slice_length} flops) "
                  f"+ {len(own)} pipeline ({', '.join(own)}) = {len(flops)} flops")

    if len(counts) > 1:
        faults += 1
        print(f"scan_pipeline: FAIL the chains have {sorted(counts)} pipeline flops, not one number")
    if faults:
        print(f"scan_pipeline: FAIL {faults} faults in {SLICES * per_slice} slice chains")
        return 1
    count = counts.pop()
    print(f"scan_pipeline: PASS {SLICES * per_slice} slice chains, each its slice's chain "
          f"plus {count} pipeline flop{'' if count == 1 else 's'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
