set pass [lindex $argv 0]
if {$pass ni {flat units}} {
    error "synth.tcl: give the pass, flat or units, and KIT, SDC, RTL, SYNTH_DIR and THREADS in the environment"
}
set top echo_synthesizer
set out $env(SYNTH_DIR)
file mkdir $out
source $env(KIT)
set_thread_count $env(THREADS)

# LIBRARIES
# The slow corner comes first since the first library sets the units, and the SRAM comes last.
# Without the LEFs wires would be estimated from the library's wire load model.
read_liberty $kit(lib_slow)
read_liberty $kit(sram_lib)
read_lef -tech $kit(tech_lef)
read_lef -library $kit(cell_lef)
read_lef -library $kit(sram_lef)
set_dont_use $kit(dont_use)

# DESIGN
# Registers keep their names and polarity and none is merged, so sign-off can pair them with
# the RTL's.
read_rtl -top $top $env(RTL)
if {$pass eq "units"} {
    # This pass only counts cells by unit; the layout takes the flat pass's netlist.
    set_keep_hierarchy -all
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

read_sdc -read_dir constraints -read_dir /opt/signoff $env(SDC)

# MAPPING
# Register-level gates use the scan-enabled cell, like the gates in the RTL. Their test enable
# is tied low here; the scan step joins it to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# OCV lengthens every path by 5% at sign-off, so the estimate counts it too.
set_layout_estimate -figures {derate 0.05}

if {$pass eq "units"} {
    synthesize
    file mkdir $out/units
    report_cell_usage > $out/units/usage.txt
    write_netlist $out/units/$top.v
} else {
    synthesize -stages $out/hints
    write_hints $out/hints
    write_netlist -flat $out/$top.v

    # REPORTS
    # Timing is the layout estimate that synthesis aims at, with the buffers that it leaves to
    # the layout counted as built; a plain timing report would show those nets unbuffered.
    report_design_area > $out/area.txt
    report_cell_usage -flat >> $out/area.txt
    report_estimate -path_count 10 > $out/timing.txt
}
