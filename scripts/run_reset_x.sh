#!/usr/bin/env bash
set -uo pipefail

: "${SIM:?SIM must give the four-state simulator command with the cell models}"

netlist=${1:-}
work=${RESET_X_DIR:-build/checks/reset_x}
limit=${RESET_X_SECONDS:-300}

fail() {
    echo "reset_x: $*" >&2
    echo "reset_x: 0 passed, 1 failed"
    exit 1
}

# SOURCES
# The RTL comes from the design's own file list, the netlist in its place from the command line.
files=()
if [[ -z $netlist ]]; then
    view=rtl
    design=${DESIGN:-design.json}
    [[ -f $design ]] || fail "missing $design"
    rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || fail "cannot read the file list of $design"
    while read -r file; do
        [[ -f $file ]] || fail "missing $file, listed in $design"
        files+=("$file")
    done <<< "$rtl"
else
    view=netlist
    [[ -f $netlist ]] || fail "missing netlist $netlist"
    files+=("$netlist")
fi

[[ -f tests/reset_x/reset_x.f ]] || fail "missing tests/reset_x/reset_x.f"
while read -r file; do
    [[ -z $file ]] && continue
    [[ -f $file ]] || fail "missing $file, listed in tests/reset_x/reset_x.f"
    files+=("$file")
done < tests/reset_x/reset_x.f

# SIMULATION
mkdir -p "$work"
log=$work/reset_x_$view.log
start=$(date +%s.%N)
timeout "$limit" $SIM "${files[@]}" > "$log" 2>&1
status=$?
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep -E "reset_x:|rror" "$log" | head -40

# VERDICT
if [[ $status -eq 124 ]]; then
    fail "$view run stopped after $limit s"
elif [[ $status -ne 0 ]]; then
    fail "$view run exited with $status, see $log"
elif ! grep -q "^reset_x: PASS" "$log"; then
    fail "$view run ended without a pass line, see $log"
fi
echo "reset_x: $view passed in $elapsed s"
echo "reset_x: 1 passed, 0 failed"
