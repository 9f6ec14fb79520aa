#!/bin/sh
# Usage: tb/run.sh [TEST ...]   (default: every run of the testbench)
# BENCH_SIM=four-state runs the same list in the four-state simulator through tools/.
set -eu

cd "$(dirname "$0")/.."
root=$(pwd)
build=${BENCH_BUILD:-$root/build/tb}
period=${BENCH_PERIOD_NS:-8.51}
sim=${BENCH_SIM:-verilator}
tests=${*:-"workload handover commit drift cross saturation ring maps bist reset_core reset_ring reset_min"}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SOURCE LIST
mkdir -p "$build/logs"
sources=$build/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  if [ -f rtl/files.f ]; then
    sed -e '/^[[:space:]]*$/d' -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*\/\//d' rtl/files.f
  else
    ls rtl/*.sv
  fi
  echo "tb/tb_leucite_sfu.sv"
} > "$sources"

# BUILD
if [ "$sim" = verilator ]; then
  verilator --binary --timing -j 4 --top-module tb_leucite_sfu --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    -f "$sources" -Mdir "$build/obj" -o Vtb > "$build/logs/build.log" 2>&1 || {
    tail -40 "$build/logs/build.log"
    echo "BUILD FAILED"
    exit 1
  }
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  log=$build/logs/$sim.$test.log
  start=$(date +%s.%N)
  status=0
  if [ "$sim" = verilator ]; then
    timeout 120 "$build/obj/Vtb" "+test=$test" "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    "$root/tools/bench_four_state.sh" "$sources" "$test" "$period" > "$log" 2>&1 || status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-12s %-5s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ "$failed" -eq 0 ]
