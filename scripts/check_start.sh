#!/usr/bin/env bash
set -uo pipefail

# The change is made on the release 1.0 layout alone: its finished DEF and netlist must carry the
# checksums recorded at the release.
sums=${1:?usage: check_start.sh SUMS FOLDER}
folder=${2:?usage: check_start.sh SUMS FOLDER}

[[ -f $sums ]] || { echo "check_start: missing $sums" >&2; exit 1; }
lines=$(grep -c -E '^[0-9a-f]{64}  [A-Za-z0-9_.]+$' "$sums")
if [[ $lines -eq 0 || $lines -ne $(wc -l < "$sums") ]]; then
    echo "check_start: $sums has lines that are not a checksum and a file name" >&2
    exit 1
fi

failed=0
while read -r sum name; do
    file=$folder/$name
    if [[ ! -f $file ]]; then
        echo "check_start: missing $file" >&2
        failed=1
        continue
    fi
    actual=$(sha256sum "$file" | cut -d' ' -f1)
    if [[ $actual != "$sum" ]]; then
        echo "check_start: $file has checksum $actual, the release has $sum" >&2
        failed=1
    else
        echo "check_start: $file is the release's"
    fi
done < "$sums"
exit $failed
