#!/bin/sh
# Usage: tb/run.sh [TEST ...]   (default: every run of the testbench)
# BENCH_LANES=4 runs the four-lane derivative from its design file, into build/tb_x4.
# BENCH_SIM=four-state runs the same list in the four-state simulator through tools/.
set -eu

cd "$(dirname "$0")/.."
root=$(pwd)
lanes=${BENCH_LANES:-2}
case $lanes in
  2) design=design.json; build=${BENCH_BUILD:-$root/build/tb} ;;
  4) design=designs/leucite_sfu_x4.json; build=${BENCH_BUILD:-$root/build/tb_x4} ;;
  *) echo "BENCH_LANES is 2 or 4, not $lanes"; exit 1 ;;
esac
period=${BENCH_PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}
sim=${BENCH_SIM:-verilator}
tests=${*:-"workload handover commit drift cross saturation ring maps bist reset_core reset_ring reset_min"}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SOURCE LIST
mkdir -p "$build/logs"
sources=$build/sources.f
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; print("\n".join("+define+" + d for d in json.load(open(sys.argv[1]))["bench"].get("defines") or []))' "$design"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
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
