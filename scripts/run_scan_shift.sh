#!/usr/bin/env bash
set -uo pipefail

: "${SIM:?SIM must give the four-state simulator command with the cell models}"

netlist=${1:-build/flow/3_place.v}
report=${2:-build/flow/reports/3_gpl/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
limit=${SCAN_SHIFT_SECONDS:-300}
chains=10

fail() {
    echo "scan_shift: $*" >&2
    echo "scan_shift: 0 passed, $chains failed"
    exit 1
}

# INPUTS
for file in "$netlist" "$report" tests/scan_shift/scan_shift.f; do
    [[ -f $file ]] || fail "missing $file"
done

# CHAIN REPORT
# The table starts at the line whose first word is "chain" and ends at the next blank line. Each
# row gives the chain, its clock and its number of flops, then anything.
plusargs=$(awk -v chains=$chains '
    !table && $1 == "chain" { table = 1; next }
    table && NF == 0 { exit }
    table {
        if ($1 !~ /^[0-9]+$/ || $2 !~ /^(core_clk|fabric_clk)$/ || $3 !~ /^[0-9]+$/) {
            print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; next
        }
        if ($1 in length_of) { print "chain " $1 " listed twice" > "/dev/stderr"; bad = 1 }
        length_of[$1] = $3
        clock_of[$1] = $2
    }
    END {
        if (!table) { print "no chain table" > "/dev/stderr"; exit 1 }
        for (i = 0; i < chains; i++) {
            if (!(i in length_of)) { print "chain " i " is missing" > "/dev/stderr"; bad = 1 }
        }
        for (i in length_of) {
            if (i + 0 >= chains) { print "unknown chain " i > "/dev/stderr"; bad = 1 }
        }
        if (bad) exit 1
        for (i = 0; i < chains; i++) print "+length" i "=" length_of[i] " +clock" i "=" clock_of[i]
    }' "$report") || fail "cannot read the chain table of $report"

# SOURCES
files=("$netlist")
while read -r file; do
    [[ -z $file ]] && continue
    [[ -f $file ]] || fail "missing $file, listed in tests/scan_shift/scan_shift.f"
    files+=("$file")
done < tests/scan_shift/scan_shift.f

# SIMULATION
mkdir -p "$work"
log=$work/scan_shift.log
start=$(date +%s.%N)
timeout "$limit" $SIM "${files[@]}" $plusargs > "$log" 2>&1
status=$?
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep -E "scan_shift:|rror" "$log" | head -80

# VERDICT
passed=$(grep -c "^scan_shift: chain [0-9]*: [a-z_]*, length [0-9]*, [0-9]* cycles compared" "$log")
if [[ $status -eq 124 ]]; then
    fail "run stopped after $limit s"
elif [[ $status -ne 0 ]]; then
    echo "scan_shift: run exited with $status, see $log" >&2
    echo "scan_shift: $passed passed, $((chains - passed)) failed"
    exit 1
elif ! grep -q "^scan_shift: PASS" "$log" || [[ $passed -ne $chains ]]; then
    fail "run ended without a pass line for every chain, see $log"
fi
# Flops that the finish stage found on no chain, with its reason
outside=$(grep -m1 "^outside the chains:" "$report" || true)
[[ -z $outside ]] || echo "scan_shift: not shifted, $outside"
echo "scan_shift: $netlist passed in $elapsed s"
echo "scan_shift: $chains passed, 0 failed"
