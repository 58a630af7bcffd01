source flow/settings.tcl
source flow/eco1_common.tcl
source flow/eco2_common.tcl
source flow/fast_spares_common.tcl
source scripts/clock_report.tcl
set reports [stage_begin fast_spares_finish]
set started [clock seconds]

# ROUTED CHANGE
# The placed change with the touched nets' wires from the route stage, read with every mode and
# corner as a scene of its own.
foreach corner $corners {
  read_liberty [dict get $corner_cells $corner]
}
read_liberty $kit(sram_lib)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $flow_dir/fast_spares_spliced.def
foreach mode [dict keys $modes] {
  set_mode $mode
}
foreach mode [dict keys $modes] {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $corner_cells $corner] $kit(sram_lib)]
  }
}
set ::clock_tree_built 1
read_constraints -modes
check_constraints
set block [ord::get_db_block]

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
  utl::error FLW 340 "$antenna_count antenna violations, see $reports/antenna.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 341 "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}

# FINAL DATABASE, DEF AND NETLIST
write_db  $flow_dir/6_finish.odb
write_def $flow_dir/6_finish.def
write_verilog -remove_cells [concat $kit(tap_cell) $filler_cells] $flow_dir/6_final.v

# SCAN CHAINS
# Traced from each scan input through the flops' SCD and Q pins, so the report shows the
# stitched chains as they stand.
proc chain_from {port_name} {
  set block [ord::get_db_block]
  set order {}
  set net [[$block findBTerm $port_name] getNet]
  while 1 {
    set next {}
    set nets [list $net 0]
    for {set index 0} {$index < [llength $nets]} {incr index 2} {
      set inversions [lindex $nets [expr {$index + 1}]]
      if {[lindex $nets $index] eq "NULL"} { continue }
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $inst $inversions
        } elseif {[single_input $inst] eq "X"} {
          lappend nets [[$inst findITerm X] getNet] $inversions
        } elseif {[single_input $inst] eq "Y"} {
          lappend nets [[$inst findITerm Y] getNet] [expr {1 - $inversions}]
        }
      }
    }
    if {[llength $next] == 0} { break }
    lassign $next flop inversions
    if {[llength $next] > 2 || $inversions} {
      utl::error FLW 342 "the chain from $port_name goes on to [expr {[llength $next] / 2}] SCD pins, or through an odd number of inverters, after [llength $order] flops"
    }
    if {[llength $order] > 5000} {
      utl::error FLW 343 "the chain from $port_name does not end"
    }
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 344 "[$flop getName] on the chain from $port_name has no Q net"
    }
  }
  if {[llength $order] == 0} {
    utl::error FLW 345 "no flop takes $port_name"
  }
  return $order
}

set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-11s %6s  %-48s %-48s %s" chain clock flops first last "last known after reset"]
set chain_orders [dict create]
foreach chain [concat $scan_chains_core $scan_chains_fabric] {
  set order [chain_from "scan_in\[$chain\]"]
  dict set chain_orders $chain $order
  set clock [expr {$chain in $scan_chains_core ? "core_clk" : "fabric_clk"}]
  set known [expr {$chain in $scan_chains_core ? "shown" : "reset only"}]
  puts $file [format "%-6s %-11s %6d  %-48s %-48s %s" $chain $clock [llength $order] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]] $known]
  figure scan_chain_${chain}_flops [llength $order]
}
dict for {chain order} $chain_orders {
  puts $file ""
  puts $file "chain $chain, scan_in\[$chain\] to scan_out\[$chain\], flop and location in um"
  foreach flop $order {
    set box [$flop getBBox]
    puts $file [format "  %-72s %10.2f %10.2f" [string map {\\ {}} [$flop getName]] [um [$box xMin]] [um [$box yMin]]]
  }
}

# Scan flops that no chain takes: the spare flops alone, whose scan enable and data are tied low
set on_chain [dict create]
dict for {chain order} $chain_orders {
  foreach flop $order { dict set on_chain $flop 1 }
}
set outside {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]] || [dict exists $on_chain $inst]} { continue }
  if {![string match spare_* [$inst getName]]} {
    utl::error FLW 346 "scan flop [$inst getName] is on no chain"
  }
  lappend outside [$inst getName]
}
puts $file ""
puts $file "outside the chains: [llength $outside] spare flops, scan enable, scan data and reset tied low"
foreach name [lsort $outside] {
  puts $file "  $name"
}
figure spare_flops_outside_chains [llength $outside]
close $file

# TIMING ON EXTRACTED PARASITICS
extract_corners $flow_dir/6_final
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes
reset_checks $reports/reset_checks.txt [lsearch -all -inline -not $scenes layout_*]
set unclocked [clock_report $reports/clock_after.txt $main_scenes [list $sram_master]]
if {$unclocked > 0} {
  utl::error FLW 347 "$unclocked clock pins see no rising clock edge, see $reports/clock_after.txt"
}
set file [open $report_root/fast_spares/clock_leaves.txt]
set leaf_names [lmap line [split [string trim [read $file]] "\n"] { lindex $line 0 }]
close $file
leaf_latency $reports/leaf_latency_after.txt $leaf_names $main_scenes

# TIMING AGAINST THE START
# Setup at the slow corner and hold at the fast corner must stay positive in both sign-off modes.
proc read_timing {file_name} {
  set file [open $file_name]
  gets $file
  set table [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(.+?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)$} $line - scene check group wns]} {
      utl::error FLW 348 "unparsed line in $file_name: $line"
    }
    dict set table "$scene $check $group" $wns
  }
  close $file
  return $table
}
set before [read_timing $report_root/fast_spares/timing_before.txt]
set after [read_timing $reports/timing_summary.txt]
set file [open $reports/timing_change.txt w]
puts $file [format "%-11s %-6s %-16s %10s %10s %8s" scene check "path group" before after change]
set degraded {}
dict for {key wns} $after {
  lassign $key scene check
  set group [lrange $key 2 end]
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}]
  set change [expr {$old eq "-" ? "-" : [format %.3f [expr {$wns - $old}]]}]
  puts $file [format "%-11s %-6s %-16s %10s %10.3f %8s" $scene $check $group $old $wns $change]
  set watched [expr {($check eq "setup" && $scene in {func_slow shift_slow}) || ($check eq "hold" && $scene in {func_fast shift_fast})}]
  if {$watched && $wns < 0} { lappend degraded "$scene $check $group $wns" }
}
close $file
if {[llength $degraded] > 0} {
  utl::error FLW 349 "negative slack after the spares: [join $degraded {, }]"
}

# DRIVE OF THE TAPPABLE NETS
figure tappable_nets [driver_table $reports/drivers_after.tsv func_slow]

# GDS
merge_gds $flow_dir/6_finish.def $flow_dir/6_final.gds

area_figures
figure run_time_s [expr {[clock seconds] - $started}]

