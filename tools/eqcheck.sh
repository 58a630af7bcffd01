#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 5 ]]; then
    echo "usage: tools/eqcheck.sh OUT NETLIST HINTS KIT_DIR RTL_FILES..." >&2
    exit 1
fi
out=$1
netlist=$2
hints=$3
kit=$4
shift 4
top=echo_synthesizer
slow_lib=$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_flow.lib

for file in "$netlist" "$slow_lib" "$sram_lib" "$@"; do
    [[ -f $file ]] || { echo "eqcheck: missing $file" >&2; exit 1; }
done
[[ -f $hints/hints.lec ]] || { echo "eqcheck: no hints in $hints" >&2; exit 1; }

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$slow_lib" "$sram_lib" "$work/in/"
cp -r "$hints" "$work/in/hints"

# REFERENCE WITHOUT SCAN OUTPUTS
# Chains are stitched in the layout, so scan_out exists only as a tied-off port in the RTL.
gatesyn ref --top $top \
    --lib "$slow_lib" --lib "$sram_lib" \
    --remove-port scan_out \
    --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@"
# Where the RTL leaves a value open (a read past an array's end, say), the netlist may hold any
# value there: the job then takes an x of the reference as any value, and says so.
if grep -q -E '^(z|stop) ' "$work/in/findings.txt"; then
    echo "eqcheck: the reference can't be compared:" >&2
    grep -E '^(z|stop) ' "$work/in/findings.txt" >&2
    exit 1
fi
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: open values in the RTL, compared as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

# NETLIST WITHOUT SCAN OUTPUTS
perl -0pe 's/(module\s+\\?'$top'\s*\([^;]*?),\s*scan_out\b/$1/s;
           s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;/wire $1scan_out;/' "$netlist" > "$work/in/net.v"
if grep -q -E '^\s*output\s.*\bscan_out\b' "$work/in/net.v"; then
    echo "eqcheck: could not take scan_out off $netlist" >&2
    exit 1
fi

# JOB
# Both clocks are listed and the pulse rule is off, since it cannot judge two asynchronous clocks.
# scan_en is held low, so scan muxes and clock-gate test pins compare in functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/$(basename "$slow_lib")', 'in/$(basename "$sram_lib")']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1', 'sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__decap_*']
hints: ['in/hints']
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1 || true
if [[ $status -ne 0 ]]; then
    echo "eqcheck: FAIL (exit $status), see $out/eqcheck.log"
fi
exit $status
