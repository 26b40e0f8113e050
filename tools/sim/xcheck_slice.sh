#!/bin/sh
# Four-state run in Poppy: FILE_LIST TOP BUILD_DIR, from the project root.
set -eu

list=$1
top=$2
build=$3
log=$build/$top.log

status=0
poppy sim -f "$list" --top "$top" --seed 1 --cache "$build/poppy" --stop-after-errors 10 > "$log" 2>&1 || status=$?
cat "$log"
exit $status
