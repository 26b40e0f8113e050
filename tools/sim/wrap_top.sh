#!/bin/sh
# A run of the top's testbench in Poppy with more than one top: FILE_LIST BUILD_DIR "TOP..." PLUSARGS..., from the project root.
set -eu

list=$1
build=$2
tops=$3
shift 3
log=$build/run.log

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

top_options=
for top in $tops; do
  top_options="$top_options --top $top"
done

status=0
timeout "${WRAP_TIME_LIMIT:-900}" poppy sim -f "$list" $top_options --seed 1 \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$build/poppy" "$@" +period_ns=1 \
  > "$log" 2>&1 || status=$?
tail -5 "$log"
exit $status
