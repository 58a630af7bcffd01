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

# ORDER BY LOCATION
# The flops of a domain are cut into bands from north to south, one band a chain. Each chain
# leaves its pin edge along the upper half of its band and comes back along the lower half, so
# both ends lie near its ports.
proc order_chains {domain_flops chains} {
  global block die scan_chain_max scan_sync_pattern
  set domain_flops [lsort -integer -decreasing -index 2 $domain_flops]
  set count [llength $domain_flops]
  set order [dict create]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / $chain_count}]
    set last  [expr {($index + 1) * $count / $chain_count - 1}]
    set band  [lrange $domain_flops $first $last]
    if {[llength $band] > $scan_chain_max} {
      utl::error FLW 51 "chain $chain would hold [llength $band] flops, over $scan_chain_max"
    }
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set edge_x [expr {[$pin_box xMin] < ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] : [$die xMax]}]
    set half [expr {[llength $band] / 2}]
    set outward {}
    set homeward {}
    foreach flop [lrange $band 0 [expr {$half - 1}]] {
      lappend outward [list [lindex $flop 0] [expr {abs([lindex $flop 1] - $edge_x)}]]
    }
    foreach flop [lrange $band $half end] {
      lappend homeward [list [lindex $flop 0] [expr {abs([lindex $flop 1] - $edge_x)}]]
    }
    set chain_order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $homeward]]
    set chain_order [lmap entry $chain_order {lindex $entry 0}]

    # No chain may end on a synchronizer stage, so the last other flop moves to the end.
    for {set k [expr {[llength $chain_order] - 1}]} {$k >= 0} {incr k -1} {
      if {![string match $scan_sync_pattern [[lindex $chain_order $k] getName]]} { break }
    }
    if {$k < 0} {
      utl::error FLW 52 "chain $chain holds only synchronizer flops"
    }
    set tail [lindex $chain_order $k]
    set chain_order [lreplace $chain_order $k $k]
    lappend chain_order $tail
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
  set x [expr {[$pin_box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$buffer_master getWidth]}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

# REPORT
proc plain_flop {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set file [open $report_root/3_gpl/scan_chains.txt w]
puts $file [format "%-6s %-11s %6s  %-48s %s" chain clock flops first last]
dict for {chain chain_order} $chains {
  set clock [expr {$chain in $scan_chains_core ? "core_clk" : "fabric_clk"}]
  puts $file [format "%-6s %-11s %6d  %-48s %s" $chain $clock [llength $chain_order] \
    [plain_flop [lindex $chain_order 0]] [plain_flop [lindex $chain_order end]]]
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
