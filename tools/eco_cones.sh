#!/bin/bash
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: tools/eco_cones.sh FROZEN_NETLIST NEW_NETLIST OUT_DIR [cones.py options]" >&2
    exit 5
fi
frozen=$(readlink -f "$1")
new=$(readlink -f "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
shift 3
top=leucite_sfu
threads=${CONE_CHECK_THREADS:-4}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# CHANGED REGISTERS
# cones.py finds by simulation the registers whose next state changed, and
# copies their cones into the frozen netlist. eqcheck then compares that
# netlist with the new synthesis register by register. Each register that
# it refutes joins the list, until the two are proved equal.
: > "$out/refuted.txt"
rm -rf "$out/eqcheck"
mkdir -p "$out/eqcheck/in"
cp "$new" "$out/eqcheck/in/golden.v"

# Both netlists hold the same crossings, so eqcheck's rule against new
# pulses on clocks and crossings is left off, as in the project's other
# runs.
cat > "$out/eqcheck/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
for round in 1 2 3 4 5 6 7 8; do
    python3 eco/cones.py --old "$frozen" --new "$new" "$@" --refuted "$out/refuted.txt" \
        --tcl "$out/cones.tcl" --netlist "$out/eco_synth.v" --report "$out/cones.rpt" > "$out/cones.log"
    cp "$out/eco_synth.v" "$out/eqcheck/in/candidate.v"
    status=0
    (cd "$out/eqcheck" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    echo "round $round: eqcheck exit $status, $(grep -c . "$out/refuted.txt") registers refuted before it"
    if [[ $status -eq 0 ]]; then
        cat "$out/cones.rpt"
        exit 0
    fi
    if [[ $status -ne 1 ]]; then
        tail -5 "$out/eqcheck/eqcheck.log"
        echo "FAIL: eqcheck gave no answer (exit $status)"
        exit 1
    fi
    before=$(grep -c . "$out/refuted.txt" || true)
    python3 - "$out/eqcheck/report.json" "$out/refuted.txt" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
for failing in (report.get("diagnosis") or {}).get("failing", []):
    name, _, pin = failing["candidate"].rpartition(":")
    if pin != "data":
        sys.exit(f"refuted at {failing['candidate']}: only data pins are handled")
    if name not in names:
        names.append(name)
open(sys.argv[2], "w").write("".join(name + "\n" for name in names))
EOF
    after=$(grep -c . "$out/refuted.txt" || true)
    if [[ $after -eq $before ]]; then
        grep -m1 -i 'verdict' "$out/eqcheck/eqcheck.log" || true
        echo "FAIL: eqcheck refuted no register that the list lacks"
        exit 1
    fi
done
echo "FAIL: the cones were not proved equal in 8 rounds"
exit 1
