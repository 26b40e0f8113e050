#!/bin/sh
# Four-state run in Poppy: FILE_LIST TOP BUILD_DIR [DEFINE...], from the project root.
set -eu

list=$1
top=$2
build=$3
shift 3
log=$build/$top.log

defines=
for name in "$@"; do
  defines="$defines +define+$name"
done

status=0
poppy sim -f "$list" --top "$top" --seed 1 $defines --cache "$build/poppy" --stop-after-errors 10 > "$log" 2>&1 || status=$?
cat "$log"
exit $status
