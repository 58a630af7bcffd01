#!/usr/bin/env bash
set -euo pipefail

out=${1:-build/handoff}
flow=${FLOW_DIR:-build/flow}
views=${VIEW_DIR:-build/views}
target=${HANDOFF_TARGET:-scripts/handoff.sh}
release=${RELEASE:-}
finish_log=${FINISH_LOG:-$flow/logs/6_finish.log}
design=echo_synthesizer
view_logs=${VIEW_LOGS:-$flow/reports/views}
pin_order=${PIN_ORDER:-pins/pin_order.cfg}

# FILES
# Name in the folder, where it is copied from, and the log of the session that wrote it
items=(
    "$design.gds                $flow/6_final.gds             $finish_log"
    "$design.lef                $views/$design.lef            $view_logs/views_slow.log"
    "$design.v                  $views/$design.v              $view_logs/views_slow.log"
    "${design}_ss_100C_1v60.lib $views/${design}_slow.lib     $view_logs/views_slow.log"
    "${design}_ff_n40C_1v95.lib $views/${design}_fast.lib     $view_logs/views_fast.log"
    "${design}_max.spef         $views/${design}_max.spef     $finish_log"
    "${design}_min.spef         $views/${design}_min.spef     $finish_log"
    "${design}_func.sdc         $views/$design.sdc            $view_logs/views_slow.log"
    "${design}_shift.sdc        $views/${design}_shift.sdc    $view_logs/views_shift.log"
    "setup_kit.sh               scripts/setup_kit.sh          -"
    "check_no_512.sh            scripts/check_no_512.sh       -"
    "pin_order.cfg              $pin_order                    -"
)
if [[ -n ${SPARE_LIST:-} ]]; then
    items+=("${design}_spare_cells.tsv  $SPARE_LIST  $finish_log")
fi
chains_report=${CHAINS_REPORT:-$flow/reports/3_gpl/scan_chains.txt}
chains_log=${CHAINS_LOG:-$flow/logs/3_gpl.log}
chains_sdc=${CHAINS_SDC:-constraints/shift.sdc}
chains_file=${design}_scan_chains.json

# STALE VIEWS
# Every view must be written after the final database. The SPEF copies keep the date of the
# extraction, which comes before the database is stamped, so they are left out of this test.
for item in "${items[@]}"; do
    read -r name source log <<< "$item"
    [[ -f $source ]] || { echo "handoff: missing $source" >&2; exit 1; }
    [[ $log == - || -f $log ]] || { echo "handoff: missing the log $log of $source" >&2; exit 1; }
    if [[ $source == "$views"/* && $source != *.spef && $source -ot $flow/6_finish.odb ]]; then
        echo "handoff: $source is older than $flow/6_finish.odb" >&2
        exit 1
    fi
done

# COPY
staging=$out.new
rm -rf "$staging"
mkdir -p "$staging"
for item in "${items[@]}"; do
    read -r name source log <<< "$item"
    cp "$source" "$staging/$name"
done

# SCAN CHAINS
python3 scripts/scan_chains.py "$chains_report" "$chains_sdc" "$staging/$design.v" "$staging/$chains_file"
items+=("$chains_file $chains_report $chains_log")

# NO TRACE OF THE WITHDRAWN SHAPE
# The guard's own copy names the withdrawn macro and is the one file left out.
scripts/check_no_512.sh $(find "$staging" -type f ! -name check_no_512.sh | sort)

# MANIFEST
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain | wc -l)
state=clean
if [[ $changes -gt 0 ]]; then
    state="dirty ($changes changed files)"
fi
when() { date -u -r "$1" '+%Y-%m-%d %H:%M UTC'; }
{
    echo "design   $design"
    [[ -z $release ]] || echo "release  $release"
    echo "commit   $commit $state"
    echo "run      $target, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "scan     $chains_file written by scripts/scan_chains.py"
    echo
    printf '%-64s  %10s  %-34s  %-48s  %s\n' sha256 bytes file "source" "log, written"
    for item in "${items[@]}"; do
        read -r name source log <<< "$item"
        file=$staging/$name
        if [[ $log != - ]]; then
            written="$log, $(when "$log")"
        elif ! git ls-files --error-unmatch -- "$source" > /dev/null 2>&1; then
            written="not committed"
        elif git diff --quiet HEAD -- "$source"; then
            written="as committed"
        else
            written="changed since the commit"
        fi
        printf '%-64s  %10d  %-34s  %-48s  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" \
            "$name" "$source" "$written"
    done
} > "$staging/manifest.txt"

rm -rf "$out"
mv "$staging" "$out"
echo "handoff: $(( ${#items[@]} + 1 )) files in $out, commit ${commit:0:7} $state"
