source flow/settings.tcl
set reports [stage_begin 5_route]
set started [clock seconds]
load_checkpoint 4_cts 1
set ::clock_tree_built 1
read_constraints -modes
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The congestion table of the last full route is kept, and its total overflow judged below.
proc route_globally {reports} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp {Final congestion report:\n(.*?\nTotal +[0-9][^\n]*)\n} $log -> table]} {
    utl::error FLW 80 "global route printed no congestion report"
  }
  set file [open $reports/congestion_summary.txt w]
  puts $file "Global route, adjustments $::global_route_adjust"
  puts $file ""
  puts $file $table
  close $file
  return [lindex [regexp -inline {[0-9]+ *$} [lindex [split $table \n] end]] 0]
}

foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
route_globally $reports
estimate_parasitics -global_routing
timing_figures $reports/timing_global_route.txt $scenes 0

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental

# JUDGE
# Detailed routing is the long step, so a layout that overflows or is far from timing stops here.
set overflow [route_globally $reports]
figure global_route_overflow $overflow
if {$grade eq "compact"} {
  write_guides $reports/route.guide
}
estimate_parasitics -global_routing
timing_figures $reports/timing_summary.txt $scenes
set setup_wns [worst_slack_of max]
set hold_wns  [worst_slack_of min]
if {$overflow > 0} {
  utl::error FLW 81 "global route overflows by $overflow tracks, see $reports/congestion.rpt"
}
if {$setup_wns < $route_wns_limit || $hold_wns < $route_hold_limit} {
  utl::error FLW 82 "at global route setup slack is [format %.3f $setup_wns] ns and hold slack [format %.3f $hold_wns] ns"
}

# ANTENNAS AT GLOBAL ROUTE
# The repair places its cells without the tie cells' padding, so they are legalized again.
global_route -start_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental
check_placement -verbose

# FILLERS AND DECAP
# Decap and filler cells go in before detailed routing, whose checker then sees them.
figure tie_guards [place_filler_cells]
set_placement_padding -masters $tie_cells -left 0 -right 0
check_placement -verbose
check_tie_neighbours
check_supply_pins

# DETAILED ROUTE
route_in_detail $reports/route_drc.rpt
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_count > 0} {
  remove_filler_cells
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  check_placement -verbose
  place_filler_cells
  check_placement -verbose
  check_tie_neighbours
  route_in_detail $reports/route_drc.rpt
  set antenna_count [check_antennas -report_file $reports/antenna.rpt]
}

# REPORTS
check_tie_neighbours
set file [open $reports/route_drc.rpt]
set route_violations [regexp -all -line {^ *violation type:} [read $file]]
close $file
figure router_violations $route_violations
figure antenna_violations $antenna_count
area_figures
figure run_time_s [expr {[clock seconds] - $started}]

write_checkpoint 5_route

if {$route_violations > 0 || $antenna_count > 0} {
  utl::error FLW 83 "$route_violations router violations and $antenna_count antenna violations remain"
}
