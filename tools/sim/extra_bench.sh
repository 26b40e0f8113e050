#!/bin/sh
# One run of a reset stress testbench in Poppy: TOP FILE_LIST BUILD_DIR "DEFINE..." PLUSARGS..., from the project root.
set -eu

top=$1
list=$2
build=$3
defines=$4
shift 4
log=$build/run.log

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

define_options=
for name in $defines; do
  define_options="$define_options +define+$name"
done

status=0
timeout "${EXTRA_TIME_LIMIT:-300}" poppy sim -f "$list" --top "$top" --seed 1 $define_options \
  --timescale 1ns/1ps --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$build/poppy" "$@" \
  > "$log" 2>&1 || status=$?
tail -5 "$log"
exit $status
