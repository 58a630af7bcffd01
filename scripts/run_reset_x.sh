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
design=${DESIGN:-design.json}
[[ -f $design ]] || fail "missing $design"
files=()
if [[ -z $netlist ]]; then
    view=rtl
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

mkdir -p "$work" || fail "cannot make $work"

# SPARE FLOPS
# The testbench reads each spare flop of a netlist through a hierarchical reference, listed in an
# include file of the work folder. The RTL and a netlist without spares run without it.
spares=0
options=()
rm -f "$work/reset_x_spares.svh"
if [[ $view == netlist ]]; then
    spares=$(python3 - "$netlist" "$work/reset_x_spares.svh" <<'EOF'
import re
import sys

netlist, include = sys.argv[1], sys.argv[2]
text = open(netlist).read()
name = r"spare_[0-9A-Za-z]+_[0-9]+_sdfrtp_1"
instance = re.compile(r"^[ \t]*(\S+)\s+(\\?)(" + name + r")\s*\(", re.M)

flops = []
for cell, escape, instance_name in instance.findall(text):
    if cell != "sky130_fd_sc_hd__sdfrtp_1":
        sys.exit(f"{instance_name} is a {cell}, not a sky130_fd_sc_hd__sdfrtp_1")
    flops.append((escape, instance_name))

# A spare flop name that no instance line gave means a line the pattern above missed.
named = set(re.findall(r"(?<![0-9A-Za-z_])" + name + r"(?![0-9A-Za-z_$.\[])", text))
missed = named - {instance_name for _, instance_name in flops}
if missed:
    sys.exit(f"spare flop names outside instance lines: {' '.join(sorted(missed)[:4])}")

if flops:
    with open(include, "w") as out:
        out.write(f"// Written by scripts/run_reset_x.sh from {netlist}\n")
        out.write(f"localparam int SPARE_FLOPS = {len(flops)};\n")
        out.write("wire [SPARE_FLOPS-1:0] spare_q;\n")
        names = ",\n  ".join(f'"{instance_name}"' for _, instance_name in flops)
        out.write(f"string spare_names [SPARE_FLOPS] = '{{\n  {names}\n}};\n")
        for index, (escape, instance_name) in enumerate(flops):
            reference = f"\\{instance_name} " if escape else instance_name
            out.write(f"assign spare_q[{index}] = dut.{reference}.Q;\n")
print(len(flops))
EOF
    ) || fail "cannot list the spare flops of $netlist"
    if (( spares > 0 )); then
        options+=("+incdir+$work" "+define+RESET_X_SPARES")
    fi
    echo "reset_x: $spares spare flops in $netlist"
fi

# CLOCK
# core_clk runs at the period in DESIGN for a netlist too, so give a speed grade's netlist its own
# design file.
period=$(python3 -c '
import json, sys
clocks = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"]
print(float(clocks[0]["period_ns"]))
' "$design") || fail "no core_clk period in $design"
options+=("+period_ns=$period")
echo "reset_x: core_clk at $period ns, from $design"

# SIMULATION
log=$work/reset_x_$view.log
start=$(date +%s.%N)
timeout "$limit" $SIM "${options[@]}" "${files[@]}" > "$log" 2>&1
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
elif (( spares > 0 )) && ! grep -q "^reset_x: $spares spare flops read" "$log"; then
    fail "$view run did not report reading the $spares spare flops, see $log"
fi
echo "reset_x: $view passed in $elapsed s"
echo "reset_x: 1 passed, 0 failed"
