"""Reads a hand-off GDS back and checks that its top cell is the design and matches the abstract's size."""
import re
import sys

import klayout.db as db

gds, design, lef = sys.argv[1:4]
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    sys.exit("check_views: %s: FAIL %s does not read: %s" % (design, gds, error))
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit("check_views: %s: FAIL %s has top cells %s" % (design, gds, tops))
box = layout.top_cell().dbbox()
with open(lef) as handle:
    size = re.search(r"MACRO %s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)" % design, handle.read(), re.S)
if not size:
    sys.exit("check_views: %s: FAIL no SIZE for %s in %s" % (design, design, lef))
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    sys.exit("check_views: %s: FAIL %s is %.3f x %.3f um, the abstract %.3f x %.3f um"
             % (design, gds, box.width(), box.height(), width, height))
print("check_views: %s: %s: top cell %s, %.3f x %.3f um, %d cells: pass"
      % (design, gds, design, box.width(), box.height(), layout.cells()))
