source flow/settings.tcl
set reports [stage_begin 3_gpl]
load_checkpoint 2_pdn
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# RESET SYNCHRONIZERS
# Each raw reset reaches the reset and peer synchronizers of both domains. The placer pulls the
# first stages toward the reset pin, so a fabric_clk stage can land at the east edge and stretch
# the fabric tree across the strip for one sink. Every flop that samples a raw reset, with the
# stages behind it, goes beside the root pin of its own clock, so each tree stays in its domain
# and the raw reset crosses the strip as data, under the crossing bound of the constraints.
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
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set west [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2}]
    set x [expr {$west ? [$core xMin] + $inset : [$core xMax] - $inset}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    puts $file [format "%-14s %-12s %-62s %10.2f %10.2f" $port_name $clock [$inst getName] [um $x] [um $y]]
  }
}
close $file

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt

write_checkpoint 3_gpl
