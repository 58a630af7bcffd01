source flow/settings.tcl
set reports [stage_begin 3_place]
load_checkpoint 3_gpl
read_constraints
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Every port that switches gets a buffer of its own. Timing repair later took out the buffers of
# the raw resets, whose loads stand beside their pins, so those two are kept untouched.
buffer_ports -inputs -outputs
foreach port_name $reset_ports {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
connect_supplies
check_supply_pins

# LEGALIZATION
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# TIMING
set file [open $reports/timing_summary.txt w]
puts $file "Setup at the slow corner with the derates of the constraints, on estimated wires"
puts $file ""
puts $file [format "%-16s %10s %12s %10s %10s" "path group" "WNS (ns)" "TNS (ns)" failing target]
set worst_paths {}
foreach group [sta::path_group_names] {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  if {[llength $ends] == 0} { continue }
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set target [expr {[dict exists $place_wns_target $group] ? [dict get $place_wns_target $group] : ""}]
  set verdict ""
  if {$target ne ""} {
    set verdict [expr {$worst >= $target ? "met" : "missed"}]
  }
  puts $file [format "%-16s %10.3f %12.3f %10d %10s %s" $group $worst $total $failing $target $verdict]
  report_checks -path_group [list $group] -path_delay max -group_path_count $place_paths -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/paths_[string map {" " _} $group].rpt
  foreach path_end [lrange [lsort -real -index 0 [lmap p $ends {list [get_property $p slack] $p}]] 0 [expr {$place_paths - 1}]] {
    lassign $path_end slack path
    lappend worst_paths [format "%-14s %9.3f  %-56s %s" $group $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file

set file [open $reports/worst_paths.txt w]
puts $file [format "%-14s %9s  %-56s %s" "path group" "slack" "startpoint" "endpoint"]
puts $file [join $worst_paths \n]
close $file
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
set file [open $reports/limits.rpt w]
puts $file "Slew, capacitance and fanout violations after repair (none when nothing follows)"
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/limits.rpt

# AREA
set file [open $reports/utilization.txt w]
puts $file [format "utilization with taps and macros %.2f %%" [expr {100 * [block_utilization]}]]
close $file
report_design_area >> $reports/utilization.txt

# GRID
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $reports/grid_$net_name.rpt
}

write_checkpoint 3_place

# CONGESTION
# A global route after the checkpoint estimates overflow; its routes stay out of the next stage.
foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {Final congestion report:\n(.*?\nTotal +[0-9][^\n]*)\n} $log -> table]} {
  utl::error FLW 60 "global route printed no congestion report"
}
set file [open $reports/congestion_summary.txt w]
puts $file "Global route of the placed layout, adjustments $global_route_adjust"
puts $file ""
puts $file $table
close $file
