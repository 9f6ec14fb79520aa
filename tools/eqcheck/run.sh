#!/bin/bash
set -euo pipefail

stitched=0
hints=""
golden_x=free
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --stitched) stitched=1; shift ;;
        --hints) hints=$2; shift 2 ;;
        --x-dont-care) golden_x=dont_care; shift ;;
        *) echo "run.sh: unknown option $1" >&2; exit 5 ;;
    esac
done
if [[ $# -ne 3 ]]; then
    echo "usage: tools/eqcheck/run.sh [--stitched] [--hints DIR] [--x-dont-care] NETLIST WORK_DIR FILE_LIST" >&2
    exit 5
fi
# Run from the folder that the paths in FILE_LIST count from.
netlist=$(readlink -f "$1")
file_list=$(readlink -f "$3")
tools_dir=$(dirname "$(readlink -f "$0")")
# The four-lane derivative passes its own top.
top=${EQCHECK_TOP:-leucite_sfu}
threads=${EQCHECK_THREADS:-4}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so everything goes into in/ below
# the real path of the work folder.
mkdir -p "$2"
work=$(readlink -f "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
# Stitched chains drive scan_out, which the RTL ties low, so that port is compared on neither side.
reference_options=()
if [[ $stitched == 1 ]]; then
    reference_options+=(--remove-port scan_out)
fi
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top $top "${library_options[@]}" "${reference_options[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list"

# NETLIST
if [[ $stitched == 1 ]]; then
    python3 "$tools_dir/drop_ports.py" "$netlist" "$work/in/net.v" $top scan_out
else
    cp "$netlist" "$work/in/net.v"
fi

# JOB
# The netlist has to agree with the RTL for every value that an x of the RTL can take. Where synthesis
# has made use of such a value, --x-dont-care lets the netlist hold any value there.
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "run.sh: the reference leaves values open, see in/ref.findings:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -5
fi
hint_line=""
if [[ -n $hints ]]; then
    cp -r "$(readlink -f "$hints")" "$work/in/stages"
    hint_line="hints: ['in/stages']"
fi
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: $threads
budget_wall_s: 5400
report_json: report.json
log_file: eqcheck.log
JOB

# CHECK
# Only exit 0 is a pass. 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status for $netlist"
exit $status
