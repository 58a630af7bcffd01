#!/usr/bin/env bash
set -euo pipefail

kit=${1:-build/kit}
: "${FLOW_HOME:?FLOW_HOME must point at the installed flow}"
: "${PDK_ROOT:?PDK_ROOT must point at the installed process kits}"

platform=$FLOW_HOME/platforms/sky130hd
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
rules=$PDK_ROOT/sky130A/libs.tech/openlane
macro=sky130_sram_1kbyte_1rw1r_32x256_8
here=$(cd "$(dirname "$0")" && pwd)

for file in "$platform/config.mk" "$platform/lef/sky130_fd_sc_hd.tlef" \
            "$platform/lef/sky130_fd_sc_hd_merged.lef" "$platform/setRC.tcl" \
            "$platform/make_tracks.tcl" "$platform/fastroute.tcl" \
            "$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
            "$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
            "$cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib" \
            "$srams/lef/$macro.lef" "$srams/lib/${macro}_TT_1p8V_25C.lib" \
            "$srams/gds/$macro.gds" \
            "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" \
            "$rules/rules.openrcx.sky130A.nom.calibre" \
            "$rules/rules.openrcx.sky130A.min.calibre" \
            "$rules/rules.openrcx.sky130A.max.calibre"; do
    [[ -f $file ]] || { echo "setup_kit: missing $file" >&2; exit 1; }
done

# BUILD IN A FRESH FOLDER
staging=$kit.new
rm -rf "$staging"
mkdir -p "$staging/lef" "$staging/lib" "$staging/gds" "$staging/rc" "$staging/verilog"

# PLATFORM VIEWS
cp "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "$staging/lef/"
cp "$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
   "$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
   "$cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib" "$staging/lib/"
cp "$platform/setRC.tcl" "$platform/make_tracks.tcl" "$platform/fastroute.tcl" "$staging/"

# Cell models for simulating the RTL's clock gates and the netlists (with FUNCTIONAL defined)
cp "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$staging/verilog/"

# Sign-off extracts with the calibre-fitted rules, so the flow uses the same ones.
cp "$rules/rules.openrcx.sky130A.nom.calibre" "$staging/rc/nom.rules"
cp "$rules/rules.openrcx.sky130A.min.calibre" "$staging/rc/min.rules"
cp "$rules/rules.openrcx.sky130A.max.calibre" "$staging/rc/max.rules"

# PLATFORM SETTINGS
settings=$(mktemp)
trap 'rm -f "$settings"' EXIT
printf 'show:\n\t@echo "$(DONT_USE_CELLS)"\n\t@echo "$(FILL_CELLS)"\n\t@echo "$(TAP_CELL_NAME)"\n\t@echo "$(PLACE_SITE)"\n' > "$settings"
mapfile -t values < <(make --no-print-directory -s -f "$platform/config.mk" -f "$settings" show \
                        PLATFORM_DIR="$platform" PLATFORM=sky130hd)
dont_use=${values[0]}
fill_cells=${values[1]}
tap_cell=${values[2]}
site=${values[3]}
[[ -n $dont_use && -n $fill_cells && -n $tap_cell && -n $site ]] || {
    echo "setup_kit: could not read the platform settings from $platform/config.mk" >&2; exit 1; }

# SRAM LEF WITH INPUT ANTENNA AREAS
# The macro's LEF states no gate area, so the router's antenna repair would skip every net into it.
awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
     END { if (added != 57) { print "setup_kit: expected 57 SRAM inputs, found " added > "/dev/stderr"; exit 1 } }' \
    "$srams/lef/$macro.lef" > "$staging/lef/$macro.lef"

# SRAM LIBERTY FOR THE FLOW
# The 0.04 ns limit on the address and mask buses is below any cell's output slew and stops
# repair. The flow copy drops it; the constraints set the limit that is held instead.
awk '/^ *max_transition *: *0\.04 *;/ { dropped++; next } { print }
     END { if (dropped != 3) { print "setup_kit: expected 3 SRAM slew limits, found " dropped > "/dev/stderr"; exit 1 } }' \
    "$srams/lib/${macro}_TT_1p8V_25C.lib" > "$staging/lib/${macro}_flow.lib"

cp "$srams/gds/$macro.gds" "$staging/gds/"

# KIT TABLE
cat > "$staging/kit.tcl" <<EOF
# Written by scripts/setup_kit.sh; do not edit.
set kit(root)        [file normalize [file dirname [info script]]]
set kit(platform)    $platform
set kit(tech_lef)    \$kit(root)/lef/sky130_fd_sc_hd.tlef
set kit(cell_lef)    \$kit(root)/lef/sky130_fd_sc_hd_merged.lef
set kit(sram_lef)    \$kit(root)/lef/$macro.lef
set kit(sram_gds)    \$kit(root)/gds/$macro.gds
set kit(sram_name)   $macro
set kit(lib_slow)    \$kit(root)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit(lib_typical) \$kit(root)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set kit(lib_fast)    \$kit(root)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set kit(sram_lib)    \$kit(root)/lib/${macro}_flow.lib
set kit(rc_script)   \$kit(root)/setRC.tcl
set kit(rcx_rules)   \$kit(root)/rc/nom.rules
set kit(rcx_rules_min) \$kit(root)/rc/min.rules
set kit(rcx_rules_max) \$kit(root)/rc/max.rules
set kit(tracks)      \$kit(root)/make_tracks.tcl
set kit(fastroute)   \$kit(root)/fastroute.tcl
set kit(tap_cell)    $tap_cell
set kit(fill_cells)  {$fill_cells}
set kit(site)        $site
set kit(dont_use)    {$dont_use}
set kit(tie_high)    {sky130_fd_sc_hd__conb_1 HI}
set kit(tie_low)     {sky130_fd_sc_hd__conb_1 LO}
set kit(cell_models) [list \$kit(root)/verilog/primitives.v \$kit(root)/verilog/sky130_fd_sc_hd.v]
EOF

# NO TRACE OF THE WITHDRAWN SHAPE
"$here/check_no_512.sh" "$staging"

# MANIFEST AND SWAP
(cd "$staging" && find . -type f ! -name manifest.sha256 -print0 | sort -z | xargs -0 sha256sum) > "$staging/manifest.sha256"
rm -rf "$kit"
mv "$staging" "$kit"
echo "setup_kit: run-time kit in $kit ($(wc -l < "$kit/manifest.sha256") files)"
