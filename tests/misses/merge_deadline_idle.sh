#!/bin/sh
# Listed miss: idle closes between back-to-back snippets push a slice's merge
# past its deadline. It passes once the slice keeps the deadline.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tools/sim/bench_top.sh build/misses/merge_deadline_idle +test=slots +busy_spacing=1
grep -q '^BENCH PASS' build/misses/merge_deadline_idle/run.log
