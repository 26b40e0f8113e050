#!/bin/sh
# Scan shift run of a final netlist in Poppy: CELL_LIST SOURCE_LIST INCLUDE_DIR TOP BUILD_DIR, from the project root.
set -eu

cells=$1
sources=$2
include=$3
top=$4
build=$5
log=$build/$top.log
list=$build/$top.f

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

sed 's/^/-v /' "$cells" > "$list"
cat "$sources" >> "$list"
echo "+incdir+$include" >> "$list"

# Every run compiles afresh and removes its image (about 120 MB a slice)
# afterwards, because each new netlist would add another.
cache=$build/poppy
rm -rf "$cache"

# The kit's specify blocks hold only zero delays and zero-limit checks, so
# they are left out. The register-file model sets no time unit of its own.
status=0
timeout "${SCAN_TIME_LIMIT:-1800}" poppy sim -f "$list" --top "$top" --seed 1 -nospecify --timescale 1ns/10ps \
  --threads 4 --build-threads 4 --cache "$cache" > "$log" 2>&1 || status=$?
rm -rf "$cache"
exit $status
