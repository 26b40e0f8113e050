#!/bin/sh
# Four-state run of the slice: no control output may be unknown after reset.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
mkdir -p "$build"

list=$build/ffx_slice_xcheck.f
python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
' "$root/designs/ffx_slice.json" > "$list"
printf '%s\n' sim/asap7_cells.sv models/fakeregfile_128x64.sv tests/xcheck/ffx_slice_xcheck.sv >> "$list"

cd "$root"
"$root/tools/sim/xcheck_slice.sh" "$list" ffx_slice_xcheck "$build"
grep -q '^XCHECK PASS' "$build/ffx_slice_xcheck.log"
