#!/bin/sh
set -eu
sources=$1
test=$2
period=$3
cache=${BENCH_BUILD:-build/tb}/poppy_cache
mkdir -p "$cache"

# The simulator's own summary lines can follow the bench's verdict, which
# tb/run.sh reads from the last line: they are passed on as notes ("- ").
status=0
poppy sim -f "$sources" --top tb_leucite_sfu --timescale 1ns/1ps --seed 1 \
  --cache "$cache" --threads 1 "+test=$test" "+period_ns=$period" > "$cache/$test.out" 2>&1 || status=$?
sed 's/^poppy: /- poppy: /' "$cache/$test.out"
exit $status
