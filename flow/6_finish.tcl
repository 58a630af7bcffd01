source flow/settings.tcl
set reports [stage_begin 6_finish]
set started [clock seconds]
load_checkpoint 5_route 1
set ::clock_tree_built 1
read_constraints -modes
check_constraints
source scripts/clock_report.tcl

# LAYOUT CHECKS
check_placement -verbose
check_tie_neighbours
connect_supplies
check_supply_pins
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $reports/grid_$net_name.rpt
}
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
figure antenna_violations $antenna_count
if {$antenna_count > 0} {
  utl::error FLW 90 "$antenna_count antenna violations, see $reports/antenna.rpt"
}

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
write_checkpoint 6_finish
write_verilog -remove_cells [concat $kit(tap_cell) $filler_cells] $flow_dir/6_final.v

# PARASITICS
extract_corners $flow_dir/6_final

# TIMING ON EXTRACTED PARASITICS
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes
reset_checks $reports/reset_checks.txt [lsearch -all -inline -not $scenes layout_*]
set unclocked [clock_report $reports/clock_report.txt $main_scenes [list $sram_master]]
if {$unclocked > 0} {
  utl::error FLW 91 "$unclocked clock pins see no rising clock edge, see $reports/clock_report.txt"
}

# GDS
merge_gds $flow_dir/6_finish.def $flow_dir/6_final.gds

# FIGURES
area_figures
figure run_time_s [expr {[clock seconds] - $started}]
