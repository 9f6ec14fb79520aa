#!/bin/sh
set -eu
sources=$1
test=$2
period=$3
cache=${BENCH_BUILD:-build/tb}/poppy_cache
mkdir -p "$cache"
exec poppy sim -f "$sources" --top tb_leucite_sfu --timescale 1ns/1ps --seed 1 \
  --cache "$cache" --threads 1 "+test=$test" "+period_ns=$period"
