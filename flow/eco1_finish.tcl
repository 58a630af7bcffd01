source flow/settings.tcl
source flow/eco1_common.tcl
set reports [stage_begin eco1_finish]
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
read_def $flow_dir/eco1_spliced.def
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
  utl::error FLW 136 "$antenna_count antenna violations, see $reports/antenna.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 137 "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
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
      utl::error FLW 131 "the chain from $port_name goes on to [expr {[llength $next] / 2}] SCD pins, or through an odd number of inverters, after [llength $order] flops"
    }
    if {[llength $order] > 5000} {
      utl::error FLW 133 "the chain from $port_name does not end"
    }
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 135 "[$flop getName] on the chain from $port_name has no Q net"
    }
  }
  if {[llength $order] == 0} {
    utl::error FLW 134 "no flop takes $port_name"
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
close $file

# TIMING ON EXTRACTED PARASITICS
extract_corners $flow_dir/6_final
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes
reset_checks $reports/reset_checks.txt [lsearch -all -inline -not $scenes layout_*]
set flag_flop [$block findInst {u_control_registers.table_write_busy$_DFF_PP0_}]
set response_flop [$block findInst {u_control_registers.resp_rdata[5]$_DFFE_PP0P_}]
set next_flop [lindex [dict get $chain_orders 3] [expr {[lsearch -exact [dict get $chain_orders 3] $flag_flop] + 1}]]
if {$flag_flop eq "NULL" || $response_flop eq "NULL" || $next_flop eq ""} {
  utl::error FLW 138 "the table write flag, the response flop or the flop after the flag is missing"
}

# Paths into the new flop, the flop after it on the chain and the response bit, every mode and corner
proc pin_pattern {inst pin} {
  return "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"
}
set endpoints [list [pin_pattern $flag_flop D] [pin_pattern $flag_flop SCD] [pin_pattern $next_flop SCD] \
  [pin_pattern $response_flop D]]
set new_report $reports/new_cells.rpt
file delete $new_report
foreach scene [lsearch -all -inline -not $scenes layout_*] {
  foreach delay {max min} {
    foreach endpoint $endpoints {
      report_checks -scenes $scene -path_delay $delay -digits 3 -to [get_pins $endpoint] -format end >> $new_report
    }
  }
}

# GDS
merge_gds $flow_dir/6_finish.def $flow_dir/6_final.gds

area_figures
figure run_time_s [expr {[clock seconds] - $started}]

