source flow/settings.tcl
set reports [stage_begin 3_gpl]
load_checkpoint 2_pdn
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# RESET ENTRY
# Each raw reset reaches the reset and peer synchronizers of both domains, and the placer put them
# all at the west end, across the strip from the core reset port. That port's bound counts from
# the core tree's mean arrival, over 4 ns into the cycle, which left about 3 ns for 3.8 mm. The
# flops that sample a raw reset port, with the synchronizer stages behind them, are moved beside
# that port, so that the long way runs inside the clock domains; the legalizer spreads them.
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

set block [ord::get_db_block]
set core [$block getCoreArea]
set file [open $reports/reset_entry.txt w]
puts $file [format "%-14s %-70s %10s %10s" port cell x y]
foreach port_name $reset_ports {
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [dbu $reset_entry_inset]
  set x [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2 ? [$core xMin] + $inset : [$core xMax] - $inset}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [raw_reset_loads [$bterm getNet]] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    puts $file [format "%-14s %-70s %10.2f %10.2f" $port_name [$inst getName] [um $x] [um $y]]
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
