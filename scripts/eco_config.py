#!/usr/bin/env python3
"""Write an ECO's sign-off configuration of a level from the signed one.

The kit update's ECO keeps every setting of the signed level and changes
only what the update moves: the locked limits file, the synthesized netlist
(in the update's cells) and the final files, the corners' Liberty and
extraction rules, the slice's views at the top, and the [frozen] table. The
record timestamp ECO (ffx_top_eco2) takes the same from the signed top, with
its own design file and synthesis, a [frozen] table against the kit update's
top, and the faults that revision 2's bench must catch.
"""

import argparse
import sys

KIT = "build/kit/platforms/asap7"
LIBERTY = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "SEQ": "220123.lib",
}
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]

LEVELS = {
    "ffx_slice": {
        "replace": [
            ('include = "signoff/ffx_slice.limits.toml"', 'include = "signoff/ffx_slice_eco.limits.toml"'),
            ('synth = "build/ffx_slice/1_synth.v"', 'synth = "build/ffx_slice_eco/1_synth.v"'),
            ('def = "build/ffx_slice/6_final.def"', 'def = "build/ffx_slice_eco/6_final.def"'),
            ('gds = "build/ffx_slice/6_final.gds"', 'gds = "build/ffx_slice_eco/6_final.gds"'),
        ],
        "start": "build/ffx_slice/6_final.def",
    },
    "ffx_top": {
        "replace": [
            ('include = "signoff/ffx_top.limits.toml"', 'include = "signoff/ffx_top_eco.limits.toml"'),
            ('slice_views = "build/ffx_slice/views"', 'slice_views = "build/ffx_slice_eco/views"'),
            ('synth = "build/ffx_top/1_synth.v"', 'synth = "build/ffx_top_eco/1_synth.v"'),
            ('def = "build/ffx_top/6_final.def"', 'def = "build/ffx_top_eco/6_final.def"'),
            ('gds = "build/ffx_top/6_final.gds"', 'gds = "build/ffx_top_eco/6_final.gds"'),
            ('lib = { slow = "$slice_views/ffx_slice_SS.lib"',
             'report = "build/signoff/ffx_slice_eco/report.json"\nlib = { slow = "$slice_views/ffx_slice_SS.lib"'),
        ],
        "start": "build/ffx_top/6_final.def",
    },
    "ffx_top_eco2": {
        "signed": "ffx_top",
        "replace": [
            ('include = "signoff/ffx_top.limits.toml"', 'include = "signoff/ffx_top_eco2.limits.toml"'),
            ('design = "design.json"', 'design = "designs/ffx_top_eco2.json"'),
            ('slice_views = "build/ffx_slice/views"', 'slice_views = "build/ffx_slice_eco/views"'),
            ('synth = "build/ffx_top/1_synth.v"', 'synth = "build/ffx_top_eco2/1_synth.v"'),
            ('def = "build/ffx_top/6_final.def"', 'def = "build/ffx_top_eco2/6_final.def"'),
            ('gds = "build/ffx_top/6_final.gds"', 'gds = "build/ffx_top_eco2/6_final.gds"'),
            ('lib = { slow = "$slice_views/ffx_slice_SS.lib"',
             'report = "build/signoff/ffx_slice_eco/report.json"\nlib = { slow = "$slice_views/ffx_slice_SS.lib"'),
            ('plusargs = ["+seed=1", "+seed=2"]', 'plusargs = ["+seed=1 +revision=2", "+seed=2 +revision=2"]'),
            ('plusargs = ["+test=reset_edge", "+test=close_burst +seed=1", "+test=close_burst +seed=2", "+test=timeout_burst +seed=1"]',
             'plusargs = ["+test=reset_edge +revision=2", "+test=close_burst +seed=1 +revision=2", "+test=close_burst +seed=2 +revision=2", "+test=timeout_burst +seed=1 +revision=2"]'),
            ('plusargs = ["+test=abort_edge +seed=1", "+test=abort_edge +seed=2"]',
             'plusargs = ["+test=abort_edge +seed=1 +revision=2", "+test=abort_edge +seed=2 +revision=2"]'),
        ],
        "start": "build/ffx_top_eco/6_final.def",
        "title": "the record timestamp ECO (revision 2) on the kit update's top",
    },
}


def corners():
    lines = ["", "# Corners of the kit update: Liberty without the banned cells, extraction", "# rules with 12% more wire capacitance on M1 to M7"]
    for corner, role in CORNERS:
        files = ['    "%s/lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_%s"' % (KIT, group, flavour, corner, date)
                 for flavour in FLAVOURS for group, date in LIBERTY.items()]
        lines += ["[[corner]]", 'name = "%s"' % corner, 'role = "%s"' % role,
                  "lib = [\n%s,\n]" % ",\n".join(files), 'rcx = "%s/rcx_patterns.rules"' % KIT, ""]
    return lines


def frozen(start):
    return [
        "# The ECO starts from the signed database. Ports, pin shapes, pin order,",
        "# the outline and the clock tree hold; other cells are swapped, rebuilt,",
        "# added and moved.",
        "[frozen]",
        'start = "%s"' % start,
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]',
        'reason = "the late kit update is an ECO on the signed database: banned cells are swapped or rebuilt from allowed cells, then timing is repaired and the touched nets are routed again"',
    ]


def frozen_eco2(start):
    return [
        "# The ECO starts from the signed kit-update database. Ports, pin shapes,",
        "# pin order, the outline and the clock tree hold, but for the new",
        "# register's flops and the clock buffers that feed them from the leaves;",
        "# other cells are added, sized and moved by the change and its repairs.",
        "[frozen]",
        'start = "%s"' % start,
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]',
        'except = ["u_lookup.u_slots.info_time*", "eco2_clkbuf_info_time_*"]',
        'reason = "the record timestamp ECO on the signed kit-update top: the change\'s cells are added and placed in the slot state, its 40 flops are clocked by new buffers on leaves of the core clock\'s ungated tree, which are the clock tree\'s only changes, and are stitched into the top\'s core chains nearest them, then timing is repaired and the touched nets are routed again"',
    ]


def eco2_tests():
    return [
        "",
        "# Faults of revision 2 that the bench must catch, each planted in the",
        "# patched copy of the RTL",
        "[[fault]]",
        'name = "time_cut_to_32_bits"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_time_cut_to_32_bits.patch"',
        'fails = "bench"',
        "",
        "[[fault]]",
        'name = "time_loaded_on_renewed_lookup"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_time_loaded_on_renewed_lookup.patch"',
        'fails = "bench"',
        "",
        "[[fault]]",
        'name = "time_of_previous_record"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_time_of_previous_record.patch"',
        'fails = "bench"',
        "",
        "# Faults of the change review: a lookup that meets an idle close, and a",
        "# slot taken again before its record's beat 0",
        "[[fault]]",
        'name = "time_loaded_on_raced_skip"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_time_loaded_on_raced_skip.patch"',
        'fails = "bench"',
        "",
        "[[fault]]",
        'name = "time_not_loaded_on_winning_hit"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_time_not_loaded_on_winning_hit.patch"',
        'fails = "bench"',
        "",
        "[[fault]]",
        'name = "slot_freed_before_beat0"',
        'build = "make eco2-sources && patch -d build/eco2/src -p1 -s < tests/faults/eco2_slot_freed_before_beat0.patch"',
        'fails = "bench"',
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--signed", required=True, help="the signed level's configuration")
    parser.add_argument("--out", required=True, help="the ECO's configuration to write")
    args = parser.parse_args()

    level = LEVELS[args.level]
    with open(args.signed) as handle:
        text = handle.read()
    for old, new in level["replace"]:
        if text.count(old) != 1:
            print("eco_config: '%s' is not found once in %s" % (old, args.signed), file=sys.stderr)
            return 1
        text = text.replace(old, new)
    lines = text.splitlines()
    if args.level == "ffx_top_eco2":
        lines[0] = "# Generated by scripts/eco_config.py from %s: %s" % (args.signed, level["title"])
        lines += corners() + frozen_eco2(level["start"]) + eco2_tests()
    else:
        lines[0] = "# Generated by scripts/eco_config.py from %s: the late kit update's ECO" % args.signed
        lines += corners() + frozen(level["start"])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
