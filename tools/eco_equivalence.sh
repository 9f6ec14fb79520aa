#!/bin/bash
set -euo pipefail

expect_difference=0
if [[ ${1:-} == --expect-difference ]]; then
    expect_difference=1
    shift
fi
if [[ $# -ne 3 ]]; then
    echo "usage: tools/eco_equivalence.sh [--expect-difference] ECO_NETLIST NEW_SYNTHESIS WORK_DIR" >&2
    exit 5
fi
netlist=$(readlink -f "$1")
synthesis=$(readlink -f "$2")
mkdir -p "$3"
work=$(readlink -f "$3")
tools_dir=$(dirname "$(readlink -f "$0")")
top=leucite_sfu
threads=${CONE_CHECK_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# INPUTS
# scan_out is driven by the chains in the layout and tied low in synthesis,
# so it is taken off both copies.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
python3 "$tools_dir/eqcheck/drop_ports.py" "$synthesis" "$work/in/golden.v" $top scan_out
python3 "$tools_dir/eqcheck/drop_ports.py" "$netlist" "$work/in/candidate.v" $top scan_out

# JOB
# Register by register, with scan held off. The clock tree builder clones
# clock gates, whose copies must power up alike.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
cloned_gates: allow
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

# CHECK
# Only exit 0 is a pass. With --expect-difference the netlist is a damaged
# copy, and the run passes only where eqcheck finds points that differ;
# with a changed gate it pairs the registers by behaviour, may fail to pair
# them all, and then ends with exit 2 after naming the differing points.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 'Verdict' eqcheck.log || tail -3 eqcheck.out
echo "eqcheck exit $status for $netlist against $synthesis"
if [[ $expect_difference == 1 ]]; then
    if [[ $status -eq 1 || ( $status -eq 2 && -n $(grep -m1 'points that differ' eqcheck.log) ) ]]; then
        grep -m1 'points that differ' eqcheck.log || true
        echo "the damaged netlist was refuted"
        exit 0
    fi
    echo "FAIL: no difference was found in the damaged netlist (exit $status)"
    exit 1
fi
exit $status
