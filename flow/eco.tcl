source flow/settings.tcl
set reports [stage_begin 7_eco]
set started [clock seconds]
load_checkpoint 6_finish 1
set ::clock_tree_built 1
read_constraints -modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The repair works on sign-off's own extraction of the finished layout, one file a corner.
set parasitics_dir $::env(SIGNOFF_DIR)/parasitics
foreach corner $corners {
  set spef $parasitics_dir/[dict get $signoff_corners $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 110 "no sign-off parasitics $spef: run sign-off on the finished layout first"
  }
  foreach mode [dict keys $modes] {
    read_spef -corner ${mode}_$corner $spef
  }
}
timing_figures $reports/timing_before.txt $scenes 0
set limit_violations 0
foreach scene $scenes {
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
    > $reports/limits_before_$scene.rpt
  set file [open $reports/limits_before_$scene.rpt]
  incr limit_violations [regexp -all {VIOLATED} [read $file]]
  close $file
}
set setup_before [worst_slack_of max]
set hold_before [worst_slack_of min]
figure setup_wns_before [format %.3f $setup_before]
figure hold_wns_before [format %.3f $hold_before]
figure limit_violations_before $limit_violations

# STATE BEFORE THE EDITS
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# A net's wires stay only while every pin on it is the same pin of the same cell in the same place.
proc net_connections {placement} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins [lmap iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      list $name [[$iterm getMTerm] getName] [dict get $placement $name]
    }]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

remove_filler_cells
set placement_before [placement_state]
set connections_before [net_connections $placement_before]

# REPAIR
# Only what fails on sign-off's parasitics is repaired: on a clean layout the hold repair still
# pads endpoints that meet hold narrowly, which an ECO has no reason to touch.
global_route -start_incremental
if {$limit_violations > 0} {
  repair_design
}
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
if {$hold_before < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# LEGALIZATION
# Unchanged cells are locked, so that only new, resized and moved cells move.
set locked {}
dict for {name state} [placement_state] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placement_before $name]} { continue }
  if {[dict get $placement_before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $tie_cells -left 0 -right 0
check_placement -verbose

# WIRES OF TOUCHED NETS
set placement_after [placement_state]
set connections_after [net_connections $placement_after]
dict for {name pins} $connections_after {
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr rerouted
  }
}
set new_cells 0
set resized_cells 0
dict for {name state} $placement_after {
  if {![dict exists $placement_before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $placement_before $name] 0] ne [lindex $state 0]} {
    incr resized_cells
  }
}
global_route -end_incremental

# DETAILED ROUTE
# Rerouted long nets can break the antenna rules again, so repair and routing repeat a few times.
route_in_detail $reports/route_drc.rpt
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$antenna_count > 0 && $round <= $eco_antenna_rounds} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  check_placement -verbose
  route_in_detail $reports/route_drc.rpt
  set antenna_count [check_antennas -report_file $reports/antenna.rpt]
}

# FILL
place_filler_cells
check_supply_pins
check_placement -verbose
check_tie_neighbours

# CHECKPOINT
write_checkpoint 7_eco
set file [open $reports/route_drc.rpt]
set route_violations [regexp -all -line {^ *violation type:} [read $file]]
close $file
figure new_cells $new_cells
figure resized_cells $resized_cells
figure rerouted_nets $rerouted
figure router_violations $route_violations
figure antenna_violations $antenna_count

# TIMING ON EXTRACTED PARASITICS
extract_corners $flow_dir/7_eco
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes

# GDS
merge_gds $flow_dir/7_eco.def $flow_dir/7_eco.gds

area_figures
figure run_time_s [expr {[clock seconds] - $started}]

if {$route_violations > 0 || $antenna_count > 0} {
  utl::error FLW 111 "$route_violations router violations and $antenna_count antenna violations remain"
}
