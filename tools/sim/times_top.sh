#!/bin/sh
# One run of the top's timestamp testbench in Poppy: FILE_LIST BUILD_DIR "DEFINE..." PLUSARGS..., from the project root.
set -eu

list=$1
build=$2
defines=$3
shift 3
log=$build/run.log

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

define_options=
for name in $defines; do
  define_options="$define_options +define+$name"
done

status=0
timeout "${TIMES_TIME_LIMIT:-300}" poppy sim -f "$list" --top ffx_top_times_tb --seed 1 $define_options \
  --timescale 1ns/1ps --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$build/poppy" "$@" \
  > "$log" 2>&1 || status=$?
tail -5 "$log"
exit $status
