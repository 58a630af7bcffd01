#!/usr/bin/env bash
set -uo pipefail

handoff=$(readlink -f "${1:-build/handoff}")
bad=${READ_BACK_BAD_DIR:-build/read_back_bad}
python=${PYTHON_EXE:?PYTHON_EXE must give the Python with the klayout module}
design=echo_synthesizer

[[ -f $handoff/manifest.txt ]] || { echo "read_back_bad: no hand-off folder in $handoff"; exit 1; }
rm -rf "$bad"
mkdir -p "$bad"
exec > >(tee "$bad/read_back_bad.txt") 2>&1

# A copy of the folder whose files link to the good ones, except the one to be spoiled
copy_of() {
    local folder=$bad/$1/handoff
    mkdir -p "$folder"
    for file in "$handoff"/*; do
        ln -s "$file" "$folder/"
    done
    echo "$folder"
}

# SPOILED COPIES
folder=$(copy_of lef_pin_removed)
rm "$folder/$design.lef"
awk '/^  PIN tile_last$/ { skip = 1 } !skip { print } /^  END tile_last$/ { skip = 0 }' \
    "$handoff/$design.lef" > "$folder/$design.lef"

folder=$(copy_of liberty_pin_renamed)
rm "$folder/${design}_ss_100C_1v60.lib"
sed 's/pin("tile_last")/pin("tile_lost")/' "$handoff/${design}_ss_100C_1v60.lib" > "$folder/${design}_ss_100C_1v60.lib"

folder=$(copy_of sdc_unknown_port)
rm "$folder/${design}_shift.sdc"
sed 's/get_ports {tile_last}/get_ports {tile_lost}/' "$handoff/${design}_shift.sdc" > "$folder/${design}_shift.sdc"

folder=$(copy_of gds_label_removed)
rm "$folder/$design.gds"
"$python" scripts/read_back.py spoil-gds "$handoff/$design.gds" "$folder/$design.gds" --drop-label tile_last

folder=$(copy_of gds_withdrawn_cell)
rm "$folder/$design.gds"
"$python" scripts/read_back.py spoil-gds "$handoff/$design.gds" "$folder/$design.gds" --add-cell spare_32x512

folder=$(copy_of slow_model_swapped)
rm "$folder/${design}_ss_100C_1v60.lib"
cp "$handoff/${design}_ff_n40C_1v95.lib" "$folder/${design}_ss_100C_1v60.lib"

folder=$(copy_of kit_check_missing)
rm "$folder/check_no_512.sh"

# RUNS
# Case, parts to run, and the line that must show the fault
cases=(
    "lef_pin_removed      manifest,pins   ^read_back: FAIL pins: LEF: tile_last is missing"
    "liberty_pin_renamed  manifest,pins   ^read_back: FAIL pins: Liberty ss_100C_1v60: tile_last is missing"
    "sdc_unknown_port     pins            ^read_back: FAIL netlist slow: .*_shift.sdc: Warning .* port 'tile_lost' not found"
    "gds_label_removed    manifest,gds    ^read_back: FAIL gds: LEF pin tile_last has no label in the top cell"
    "gds_withdrawn_cell   gds             ^read_back: FAIL gds: cells of the withdrawn SRAM shape: spare_32x512"
    "slow_model_swapped   timing          ^read_back: FAIL timing: slow .* beyond the reference offset"
    "kit_check_missing    manifest        ^read_back: FAIL kit: .* built no kit"
)
missed=0
for entry in "${cases[@]}"; do
    read -r name parts expected <<< "$entry"
    log=$bad/$name.log
    READ_BACK_DIR=$bad/$name/work scripts/read_back.sh --only "$parts" "$bad/$name/handoff" > "$log" 2>&1
    status=$?
    rm -rf "$bad/$name/work/kit"
    grep "^read_back: FAIL" "$log" | head -n 4 | sed "s/^/$name: /"
    if [[ $status -ne 0 ]] && grep -Eq "$expected" "$log"; then
        echo "read_back_bad: $name: failed as expected"
    else
        echo "read_back_bad: $name: MISSED, exit $status without the expected line, see $log"
        missed=$((missed + 1))
    fi
done

echo "read_back_bad: $(( ${#cases[@]} - missed )) of ${#cases[@]} spoiled copies failed at their fault"
[[ $missed -eq 0 ]]
