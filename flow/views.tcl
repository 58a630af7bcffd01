source flow/settings.tcl
set reports [stage_begin views]
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
# The layout may be read from a folder other than the flow folder, which then only takes the logs.
set layout_dir [expr {[info exists ::env(VIEW_LAYOUT_DIR)] ? $::env(VIEW_LAYOUT_DIR) : $flow_dir}]
file mkdir $view_dir

# ONE CORNER A SESSION
# With several corners loaded the fast model takes the slow clock-to-output, so each corner's
# views come from a session of their own.
if {![dict exists $corner_cells $corner]} {
  utl::error FLW 100 "VIEW_CORNER is $corner, not one of [dict keys $corner_cells]"
}
if {$mode ni {func shift}} {
  utl::error FLW 101 "VIEW_MODE is $mode, not func or shift"
}
read_liberty [dict get $corner_cells $corner]
read_liberty $kit(sram_lib)
read_db $layout_dir/6_finish.odb

# CONSTRAINTS WITHOUT BOARD DRIVERS
# The model would count the constraints' port driver into every arc, so set_driving_cell is made
# a no-op before the constraints are read. The written SDC leaves it out too.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SDC) [lindex [dict get $modes $mode] 0]
read_constraints -functional

# SHIFT MODE
# Only the constraints are handed off for shift, from the slow corner like the functional SDC.
if {$mode eq "shift"} {
  write_sdc -no_timestamp $view_dir/${design}_shift.sdc
  exit
}

set spef $layout_dir/6_final_$corner.spef
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# CORNER-FREE VIEWS
# Written in the slow corner's session alone, whose register nearest the mean clock arrival is the
# reference pin of the port delays in the SDC.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $kit(tap_cell) $filler_cells] $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc
}

# PARASITICS
# The slow corner's extraction uses the maximum RC rules and the fast corner's the minimum.
set spef_side [dict get {slow max fast min} $corner]
file copy -force $spef $view_dir/${design}_$spef_side.spef
