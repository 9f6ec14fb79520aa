#!/bin/bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 TOP SOURCES LOG PASS_LINE [SIMULATOR ARGUMENTS]"
  exit 2
fi
top=$1
sources=$2
log=$3
pass_line=$4
shift 4

mkdir -p "$(dirname "$log")"
cache=$(dirname "$log")/cache
start=$(date +%s.%N)

# A hung run is ended after ten minutes and counts as a failure.
threads=${SIM_THREADS:-4}
timeout 600 poppy sim -f "$sources" --top "$top" --timescale 1ns/1ps --seed 1 \
  --threads "$threads" --build-threads "$threads" --cache "$cache" "$@" > "$log" 2>&1
status=$?

seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -v -e 'warning:' -e '^$' "$log"
echo "$(grep -c 'warning:' "$log") warnings, exit $status, $(printf '%.1f' "$seconds") s, log $log"

# A run passes on exit 0 with its pass line and no failure in the log.
if [ "$status" -ne 0 ] || ! grep -q -x "$pass_line" "$log" || grep -q 'FAIL' "$log"; then
  exit 1
fi
