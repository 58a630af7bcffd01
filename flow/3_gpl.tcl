source flow/settings.tcl
set reports [stage_begin 3_gpl]
load_checkpoint 2_pdn
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
foreach prefix $place_padded_units {
  set padded [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $prefix.* [$inst getName]] ? $inst : [continue]}
  }]
  set_placement_padding -instances $padded -left 1 -right 1
}
global_placement -timing_driven -density $place_density

# Density caps steer global placement only. The legalizer takes any blockage as hard and would
# refuse the taps under them, so they go before detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# RESET SYNCHRONIZERS
# Each raw reset reaches the reset and peer synchronizers of both domains. The placer pulls the
# first stages toward the reset pin, so a fabric_clk stage can land at the east edge and stretch
# the fabric tree across the strip for one sink. Every flop that samples a raw reset, with the
# stages behind it, goes inside the core edge beside the root pin of its own clock, whichever
# edge that pin is on, so each tree stays in its domain and the raw reset crosses the block as
# data, under the crossing bound of the constraints.
proc raw_reset_loads {net} {
  global scan_sync_pattern
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[raw_reset_loads [$output getNet]]
        }
      }
      continue
    }
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} { continue }
    lappend loads $inst
    while {[string match $scan_sync_pattern [$inst getName]] && [set next [next_sync_stage $inst]] ne ""} {
      lappend loads $next
      set inst $next
    }
  }
  return [lsort -unique $loads]
}

proc next_sync_stage {flop} {
  global scan_sync_pattern
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [[$iterm getMTerm] getName] eq "D" && [string match $scan_sync_pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} { break }
    set net [$input getNet]
  }
  utl::error FLW 20 "no clock port found behind [$inst getName]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [dbu $reset_entry_inset]
set file [open $reports/reset_entry.txt w]
puts $file [format "%-14s %-12s %-62s %10s %10s" "reset port" clock cell x y]
foreach port_name $reset_ports {
  foreach inst [raw_reset_loads [[$block findBTerm $port_name] getNet]] {
    set clock [clock_port_of $inst]
    lassign [pin_entry [$block findBTerm $clock] $inset] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    puts $file [format "%-14s %-12s %-62s %10.2f %10.2f" $port_name $clock [$inst getName] [um $x] [um $y]]
  }
}
close $file

# DOMAIN RESETS AT THEIR LOADS
# Each domain reset leaves its synchronizer through the test-mode bypass mux and reaches every
# register's reset pin and every clock-gate enable (which opens the gates in reset). At the
# 98.304 MHz grade, with the synchronizer beside the east clock pin and the mux drawn toward the
# west test_mode pin, the synchronized core reset took 3.5 ns of wire out and back before its
# tree began, and missed the clock-gate enables by 2.2 ns. With reset_sync_at_loads, both
# stages of each domain reset synchronizer and the cells from its last stage through inverters
# and buffers to the mux go to the centre of the cells that the mux reaches through buffers and
# inverters. The raw reset then crosses as
# data, under the crossing bound, and test_mode is held still in both modes, so its long wire
# carries no timed edge. The peer synchronizers stay beside the clock pin.
proc bypass_cells {flop} {
  set cells {}
  set net [[$flop findITerm Q] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__mux2i?_} $master]} {
        lappend cells $inst
        return $cells
      }
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} { set next $inst }
    }
    if {$next eq ""} { return {} }
    lappend cells $next
    set net ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return {} }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Cells that a net reaches through buffers and inverters
proc reset_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

if {$reset_sync_at_loads} {
  set file [open $reports/reset_at_loads.txt w]
  puts $file [format "%-62s %-28s %10s %10s" cell master x y]
  foreach inst [$block getInsts] {
    if {![regexp $reset_sync_last_regexp [$inst getName]]} { continue }
    set cells [bypass_cells $inst]
    set first [driver_of [[$inst findITerm D] getNet]]
    if {[llength $cells] == 0 || $first eq ""} {
      utl::error FLW 22 "no first stage or test-mode bypass mux found around [$inst getName]"
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach sink [reset_sinks [output_net [lindex $cells end]]] {
      lassign [$sink getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    set x [expr {round($sum_x / $loads)}]
    set y [expr {round($sum_y / $loads)}]
    foreach cell [concat [list $first $inst] $cells] {
      $cell setLocation $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
      puts $file [format "%-62s %-28s %10.2f %10.2f" [$cell getName] [[$cell getMaster] getName] \
                    [um [lindex [$cell getLocation] 0]] [um $y]]
    }
    puts $file [format "%-62s %d" "  loads of the domain reset" $loads]
  }
  close $file
}

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt

write_checkpoint 3_gpl
