source flow/settings.tcl
set reports [stage_begin 4_cts]
set started [clock seconds]
load_checkpoint 3_place 1
read_constraints -modes
set_routing_layers -signal $signal_layers -clock $clock_layers
source scripts/clock_report.tcl

# CLOCK TREES
# The SRAM clock pins and the clock gates belong to the same trees as the registers, and the SRAMs
# are balanced with them; the clock report shows their offset from the registers.
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_cells -max_skew $cts_max_skew
report_cts -out_file $reports/cts.rpt

# PROPAGATED CLOCKS
# Port delays follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints -modes -again
check_constraints
estimate_parasitics -placement
clock_report $reports/clock_tree_built.txt $main_scenes [list $sram_master]
timing_figures $reports/timing_tree_built.txt $scenes 0

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# SCAN ENABLE
set scan_enable_loads [scan_enable_fanout]
if {$scan_enable_loads > $scan_enable_max_fanout} {
  utl::error FLW 70 "a net behind $scan_enable_port drives $scan_enable_loads pins, over $scan_enable_max_fanout"
}

# REPORTS
estimate_parasitics -placement
set unclocked [clock_report $reports/clock_report.txt $main_scenes [list $sram_master]]
if {$unclocked > 0} {
  utl::error FLW 71 "$unclocked clock pins see no rising clock edge, see $reports/clock_report.txt"
}
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes
area_figures
figure scan_enable_largest_fanout $scan_enable_loads
figure run_time_s [expr {[clock seconds] - $started}]

write_checkpoint 4_cts
