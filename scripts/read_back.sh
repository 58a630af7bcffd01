#!/usr/bin/env bash
set -uo pipefail

usage="usage: read_back.sh [--only manifest,kit,pins,timing,gds] [HANDOFF_DIR]"
only=manifest,kit,pins,timing,gds
if [[ ${1:-} == --only ]]; then
    only=kit,${2:?$usage}
    shift 2
fi
handoff=${1:-build/handoff}
work=${READ_BACK_DIR:-build/read_back}
flow_kit=${FLOW_KIT:-build/kit}
threads=${THREADS:-4}
python=${PYTHON_EXE:-}
flat_sdc=${FLAT_SDC:-constraints/func.sdc}
design=echo_synthesizer

passed=()
failed=()
want() { [[ ,$only, == *,$1,* ]]; }
verdict() {
    if [[ $2 -eq 0 ]]; then passed+=("$1"); else failed+=("$1"); fi
}

# A session passes when it exits cleanly and prints its done line.
session() {
    local name=$1
    shift
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    if [[ $status -eq 0 ]] && grep -q "^read_back: .* done" "$log"; then
        return 0
    fi
    grep -h "^read_back: FAIL" "$log" \
        || echo "read_back: FAIL $name: ended with exit $status and no done line, see $log"
    return 1
}

timer() {
    local name=$1 step=$2 corner=$3 mode=${4:-}
    session "$name" env KIT="$work/kit/kit.tcl" HANDOFF="$handoff" WORK="$work" READ_BACK_STEP="$step" \
        CORNER="$corner" MODE="$mode" FLAT_SDC="$flat_sdc" sta -no_init -no_splash -threads "$threads" -exit scripts/read_back.tcl
}

rm -rf "$work"
mkdir -p "$work"
exec > >(tee "$work/read_back.txt") 2>&1
if [[ -z $python ]]; then
    echo "read_back: FAIL setup: PYTHON_EXE must give the Python with the klayout module"
    echo "read_back: 0 passed, 1 failed"
    exit 1
fi
if [[ ! -d $handoff ]]; then
    echo "read_back: FAIL setup: no hand-off folder $handoff"
    echo "read_back: 0 passed, 1 failed"
    exit 1
fi
for part in ${only//,/ }; do
    if [[ ! $part =~ ^(manifest|kit|pins|timing|gds)$ ]]; then
        echo "read_back: FAIL setup: no part $part; $usage"
        exit 1
    fi
done
if [[ ! -f constraints/ports.tcl ]]; then
    echo "read_back: FAIL setup: run from the repository's root"
    exit 1
fi
echo "read_back: $handoff, work in $work, parts $only"

# MANIFEST
if want manifest; then
    "$python" scripts/read_back.py manifest "$handoff"
    verdict manifest $?
fi

# KIT
# The hand-off set-up script builds the kit that every session below reads, and it must equal the
# kit that the layout was made with.
if want kit; then
    status=1
    bash "$handoff/setup_kit.sh" "$work/kit" > "$work/kit.log" 2>&1
    if [[ $? -ne 0 || ! -f $work/kit/manifest.sha256 ]]; then
        echo "read_back: FAIL kit: $handoff/setup_kit.sh built no kit, see $work/kit.log"
    elif [[ ! -f $flow_kit/manifest.sha256 ]]; then
        echo "read_back: FAIL kit: no flow kit in $flow_kit to compare with"
    elif ! diff "$flow_kit/manifest.sha256" "$work/kit/manifest.sha256" > "$work/kit_diff.txt"; then
        echo "read_back: FAIL kit: the rebuilt kit differs from $flow_kit, see $work/kit_diff.txt"
    else
        echo "read_back: PASS kit: $handoff/setup_kit.sh rebuilt the flow's kit, $(wc -l < "$work/kit/manifest.sha256") files alike"
        status=0
    fi
    verdict kit $status
fi

# WRAPPER
# The block alone in a wrapper with the same ports, for linking a timing model
"$python" scripts/read_back.py wrapper "$handoff/$design.v" "$work/wrapper.v" > "$work/wrapper.log" 2>&1 \
    || grep -h "^read_back: FAIL" "$work/wrapper.log"

# ABSTRACT
if want pins || want gds; then
    session lef env KIT="$work/kit/kit.tcl" HANDOFF="$handoff" WORK="$work" \
        openroad -threads "$threads" -no_init -no_splash -exit scripts/read_back_lef.tcl
    lef_status=$?
fi

# PINS
# The LEF, the netlist with the SDC of each mode and both timing models, each in its own session
if want pins; then
    status=$lef_status
    timer netlist_func netlist slow func || status=1
    timer netlist_shift netlist slow shift || status=1
    timer model_slow model slow || status=1
    timer model_fast model fast || status=1
    "$python" scripts/read_back.py pins "$work" "$handoff/pin_order.cfg" || status=1
    verdict pins $status
fi

# TIMING
# Flat timing of the final netlist and its SPEF against the corner's model in the wrapper
if want timing; then
    status=0
    for corner in slow fast; do
        timer "flat_$corner" flat "$corner" || status=1
        "$python" scripts/read_back.py wrapper-sdc "$work" "$corner" || status=1
        timer "wrapper_$corner" wrapper "$corner" || status=1
    done
    "$python" scripts/read_back.py timing "$work" "$work/timing_table.txt" || status=1
    verdict timing $status
fi

# GDS
if want gds; then
    status=0
    "$python" scripts/read_back.py gds "$handoff/$design.gds" "$work" || status=1
    verdict gds $status
fi

echo "read_back: ${#passed[@]} passed (${passed[*]:-none}), ${#failed[@]} failed (${failed[*]:-none})"
[[ ${#failed[@]} -eq 0 ]]
