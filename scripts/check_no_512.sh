#!/usr/bin/env bash
set -uo pipefail

withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
self=$(readlink -f "$0")

if [[ $# -eq 0 ]]; then
    set -- rtl tb model constraints flow scripts tools signoff design.json Makefile .ci \
           build/kit build/synth build/flow
fi

scanned=0
found=0
for path in "$@"; do
    if [[ ! -e $path ]]; then
        continue
    fi
    while IFS= read -r -d '' file; do
        [[ $(readlink -f "$file") == "$self" ]] && continue
        scanned=$((scanned + 1))
        if [[ $(basename "$file") == *"$withdrawn"* ]]; then
            echo "check_no_512: $file is named after $withdrawn"
            found=$((found + 1))
        elif grep -a -q -F "$withdrawn" "$file"; then
            echo "check_no_512: $file refers to $withdrawn"
            found=$((found + 1))
        fi
    done < <(find "$path" -type f -print0)
done

if [[ $scanned -eq 0 ]]; then
    echo "check_no_512: nothing to scan in $*" >&2
    exit 1
fi
if [[ $found -gt 0 ]]; then
    echo "check_no_512: FAIL, $found of $scanned files"
    exit 1
fi
echo "check_no_512: pass, $scanned files"
