set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]

# CLOCK OF EACH SCAN FLOP
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
  set result {"" 0}
  if {[llength [$net getBTerms]] > 0} {
    set result [list [[lindex [$net getBTerms] 0] getName] 0]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkinv|inv|bufinv)} $master]} {
        set input A
        set inversion 1
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
        set input A
        set inversion 0
      } elseif {[regexp {__s?dlclkp_} $master]} {
        set input CLK
        set inversion 0
      } else {
        break
      }
      lassign [clock_source [[$inst findITerm $input] getNet]] port inversions
      set result [list $port [expr {$inversions + $inversion}]]
      break
    }
  }
  set clock_source_of($net) $result
  return $result
}

set domain_of_port [dict create core_clk core fabric_clk fabric]
set flops [dict create core {} fabric {}]
set strays {}
foreach inst [$block getInsts] {
  if {![regexp {__se?df} [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  set inversion 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inversion 1
  }
  lassign [clock_source [$clock_pin getNet]] port inversions
  if {![dict exists $domain_of_port $port] || ($inversions + $inversion) % 2} {
    lappend strays "[$inst getName] ($port, [expr {$inversions + $inversion}] inversions)"
    continue
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain_of_port $port] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $strays] > 0} {
  utl::error FLW 50 "[llength $strays] scan flops are not on a rising edge of core_clk or fabric_clk, such as [lrange $strays 0 4]"
}

# FLOPS KNOWN AFTER RESET
# In functional mode scan_out shows the last flop of its chain, so that flop must never be unknown
# in a four-state simulation once the resets have run. A flop is taken as known after reset when it
# has an asynchronous reset or set from a reset net, and nothing in its fan-in, followed through
# other flops and clock gates back to the ports, can hold an unknown value for ever: no SRAM output,
# and no loop of flops without reset, since such a loop keeps whatever it powered up with. Flops
# without reset outside loops take known values while the clocks run in reset. The scan input is
# left out, because scan_en is low in functional mode. A fan-in found clean, or found to hold a
# fault, is remembered for the next search.
proc is_sequential {master_name} {
  return [regexp {__(s?e?df[a-z]+|dl[xr][a-z]*|s?dlclkp)_} $master_name]
}

proc has_reset {inst} {
  global tie_cells
  set master_name [[$inst getMaster] getName]
  if {![is_sequential $master_name] || [regexp {__s?dlclkp_} $master_name]} { return 0 }
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ni $tie_cells} { return 1 }
    }
  }
  return 0
}

proc known_after_reset {flop} {
  global known_state
  if {[info exists known_state($flop)]} { return $known_state($flop) }

  # Fan-in closure; each cell other than a reset flop keeps its drivers for the loop search.
  set fanin [dict create]
  set reset_flops [dict create $flop 1]
  set queue [list $flop]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    if {[[$inst getMaster] getType] eq "BLOCK"} { return [set known_state($flop) 0] }
    set drivers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
      if {[[$iterm getMTerm] getName] eq "SCD"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { return [set known_state($flop) 0] }
      if {[llength [$net getBTerms]] > 0} { continue }
      set found 0
      foreach driver_pin [$net getITerms] {
        if {![$driver_pin isOutputSignal]} { continue }
        set driver [$driver_pin getInst]
        incr found
        if {[info exists known_state($driver)]} {
          if {!$known_state($driver)} { return [set known_state($flop) 0] }
          continue
        }
        if {![dict exists $fanin $driver] && ![dict exists $reset_flops $driver]} {
          if {[has_reset $driver]} {
            dict set reset_flops $driver 1
          } else {
            dict set fanin $driver {}
          }
          lappend queue $driver
        }
        if {![dict exists $reset_flops $driver]} { lappend drivers $driver }
      }
      if {$found == 0} { return [set known_state($flop) 0] }
    }
    if {[dict exists $fanin $inst]} { dict set fanin $inst [lsort -unique $drivers] }
  }

  # Loops among the other cells: peel off every cell whose drivers are all peeled.
  set waiting [dict create]
  set loads [dict create]
  set ready {}
  dict for {inst drivers} $fanin {
    dict set waiting $inst [llength $drivers]
    foreach driver $drivers { dict lappend loads $driver $inst }
    if {[llength $drivers] == 0} { lappend ready $inst }
  }
  for {set next 0} {$next < [llength $ready]} {incr next} {
    set inst [lindex $ready $next]
    if {![dict exists $loads $inst]} { continue }
    foreach load [dict get $loads $inst] {
      dict incr waiting $load -1
      if {[dict get $waiting $load] == 0} { lappend ready $load }
    }
  }
  if {[llength $ready] < [dict size $fanin]} { return [set known_state($flop) 0] }
  foreach inst [concat [dict keys $fanin] [dict keys $reset_flops]] { set known_state($inst) 1 }
  return 1
}

# CHAIN ENDS
# Each chain takes the free flop nearest its scan output that is shown known after reset. Where
# the domain has none left, the chain ends on the free flop with an asynchronous reset nearest its
# scan output, and the four-state reset simulation of the netlist is the only proof.
proc scan_out_point {chain} {
  global block
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {flops point} {
  lassign $point x y
  set ranked [lmap flop $flops {list [lindex $flop 0] [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]}]
  return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

proc choose_tails {domain_flops chains} {
  global scan_sync_pattern chain_tail
  set candidates [lmap flop $domain_flops {
    set inst [lindex $flop 0]
    if {[string match $scan_sync_pattern [$inst getName]] || ![has_reset $inst]} { continue }
    set flop
  }]
  set taken [dict create]
  foreach chain $chains {
    set tail ""
    foreach inst [nearest_first $candidates [scan_out_point $chain]] {
      if {![dict exists $taken $inst] && [known_after_reset $inst]} {
        set tail $inst
        set chain_tail($chain) [list $inst shown]
        break
      }
    }
    if {$tail eq ""} {
      foreach inst [nearest_first $candidates [scan_out_point $chain]] {
        if {![dict exists $taken $inst]} {
          set tail $inst
          set chain_tail($chain) [list $inst "reset only"]
          break
        }
      }
    }
    if {$tail eq ""} {
      utl::error FLW 52 "chain $chain has no flop with an asynchronous reset to end on"
    }
    dict set taken $tail $chain
  }
  return $taken
}

# ORDER BY LOCATION
# The flops of a domain are cut into bands along its pin edge, one band a chain: from north to
# south for pins on the west or east edge, from west to east for pins on the north or south edge.
# Each chain leaves its pin edge along the first half of its band and comes back along the second
# half, so both ends lie near its ports, and then goes to its chosen last flop.
proc order_chains {domain_flops chains} {
  global block die scan_chain_max
  set edge [pin_edge [$block findBTerm "scan_in\[[lindex $chains 0]\]"]]
  if {$edge in {west east}} {
    set domain_flops [lsort -integer -decreasing -index 2 $domain_flops]
  } else {
    set domain_flops [lsort -integer -increasing -index 1 $domain_flops]
  }
  set count [llength $domain_flops]
  set chain_count [llength $chains]
  set bands [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last  [expr {($index + 1) * $count / $chain_count - 1}]
    dict set bands [lindex $chains $index] [lrange $domain_flops $first $last]
  }
  set tails [choose_tails $domain_flops $chains]

  set order [dict create]
  dict for {chain band} $bands {
    set band [lmap flop $band {
      if {[dict exists $tails [lindex $flop 0]]} { continue }
      set flop
    }]
    if {[llength $band] + 1 > $scan_chain_max} {
      utl::error FLW 51 "chain $chain would hold [expr {[llength $band] + 1}] flops, over $scan_chain_max"
    }
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    if {$edge in {west east}} {
      set edge_at [expr {[$pin_box xMin] < ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] : [$die xMax]}]
      set across 1
    } else {
      set edge_at [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
      set across 2
    }
    set half [expr {[llength $band] / 2}]
    set outward {}
    set homeward {}
    foreach flop [lrange $band 0 [expr {$half - 1}]] {
      lappend outward [list [lindex $flop 0] [expr {abs([lindex $flop $across] - $edge_at)}]]
    }
    foreach flop [lrange $band $half end] {
      lappend homeward [list [lindex $flop 0] [expr {abs([lindex $flop $across] - $edge_at)}]]
    }
    set chain_order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $homeward]]
    set chain_order [lmap entry $chain_order {lindex $entry 0}]
    lappend chain_order [lindex [dict keys [dict filter $tails value $chain]] 0]
    dict set order $chain $chain_order
  }
  return $order
}

set chains [dict merge \
  [order_chains [dict get $flops core] $scan_chains_core] \
  [order_chains [dict get $flops fabric] $scan_chains_fabric]]

# STITCH
# The tie cell and buffer that held a scan output low are removed once the chain drives it.
proc remove_unloaded {inst} {
  if {![regexp {__(buf|inv|conb|clkbuf)_} [[$inst getMaster] getName]]} { return }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
dict for {chain chain_order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link 0
  foreach flop $chain_order {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_link$link"]
    }
    set previous [$output getNet]
    incr link
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  switch [pin_edge $port] {
    west - east {
      set x [expr {[$pin_box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$buffer_master getWidth]}]
      $buffer setLocation $x [$pin_box yMin]
    }
    north { $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - [$buffer_master getHeight]}] }
    south { $buffer setLocation [$pin_box xMin] [$core yMin] }
  }
  $buffer setPlacementStatus PLACED
}

# REPORT
proc plain_flop {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set file [open $report_root/3_gpl/scan_chains.txt w]
puts $file [format "%-6s %-11s %6s  %-48s %-48s %s" chain clock flops first last "last known after reset"]
dict for {chain chain_order} $chains {
  set clock [expr {$chain in $scan_chains_core ? "core_clk" : "fabric_clk"}]
  puts $file [format "%-6s %-11s %6d  %-48s %-48s %s" $chain $clock [llength $chain_order] \
    [plain_flop [lindex $chain_order 0]] [plain_flop [lindex $chain_order end]] [lindex $chain_tail($chain) 1]]
}
dict for {chain chain_order} $chains {
  puts $file ""
  puts $file "chain $chain, scan_in\[$chain\] to scan_out\[$chain\], flop and location in um"
  foreach flop $chain_order {
    set box [$flop getBBox]
    puts $file [format "  %-72s %10.2f %10.2f" [plain_flop $flop] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $file
