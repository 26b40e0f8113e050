#!/bin/sh
# Four-state run of the top: no control output may be unknown after reset.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
# XCHECK_DESIGN takes a grade's design file, with its files and defines.
design=${XCHECK_DESIGN:-$root/design.json}
mkdir -p "$build"

list=$build/ffx_top_xcheck.f
python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
' "$design" > "$list"
printf '%s\n' sim/asap7_cells.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv \
  models/fakeram7_64x256.sv tests/xcheck/ffx_top_xcheck.sv >> "$list"

defines=$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))
' "$design")

cd "$root"
"$root/tools/sim/xcheck_top.sh" "$list" ffx_top_xcheck "$build" $defines
grep -q '^XCHECK PASS' "$build/ffx_top_xcheck.log"
