# SPARE CELLS OF THE 98.304 MHZ GRADE
# Pitch, spread, gate reach, flop spacing and ties are those of release 1.2 (eco2_common.tcl).
# Every cluster carries a second buf_4, and a cluster in the fabric zone carries the mix twice.
set spare_gates      {a22oi_1 buf_4 buf_4 nand3_1 a21oi_1 nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1}
set spare_zone_gates {a22oi_1 a22oi_1 buf_4 buf_4 buf_4 buf_4 nand3_1 nand3_1 a21oi_1 a21oi_1
                      nand2_1 nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 nor2_1 nor2_1 inv_1 inv_1 inv_1 inv_1}
set spare_buffer     buf_4

# Spare flops stand only on free-running leaves, so the flop reach of release 1.2 is derived again
# from those leaves: the farthest logic cell lies 948 um from a free-running sink (R35), plus the
# leaf reach and the spread, rounded up.
set spare_flop_reach 1050.0

# The fabric zone holds the AHB-Lite slave and the register bridge, west of the first macro
# column. The release 1.3 fix took these spares there, at most one cluster's stock of a type from
# any cluster, so the zone's clusters carry twice the mix and try a flop at every grid point,
# and the zone must hold at least twice each count.
set spare_zone_usage {sdfrtp_1 3 buf_4 4 inv_1 7 a21oi_1 2 nand3_1 5 nor2_1 2 nand2_1 4}
set spare_zone_factor 2

# A net whose driver has too little drive left for the wire to a cluster is tapped through a
# buf_4 near its driver. Where no cluster buffer lies within the net's budget, a tie and a buf_4
# of their own stand beside the driver. The margin covers the change of load between the start's
# extraction and the final one.
set spare_budget_margin 2.0   ;# um
set spare_budget_spread 40.0  ;# um, most a buffer may stand from its driver
set spare_satellite_cells {buf_4}

# The clock port behind a leaf, and whether a clock gate stands between them
proc leaf_is_gated {net} {
  for {set seen 0} {$seen < 64} {incr seen} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 1 }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 1 }
    set net [$input getNet]
  }
  return 1
}

# Leaves of flops alone on the free-running trees: {net clock {x y ...}}
proc free_running_leaves {} {
  lmap leaf [domain_leaves] {
    if {[leaf_is_gated [lindex $leaf 0]]} { continue }
    set leaf
  }
}

# Every net that a fix may tap, with its driver, the driver's place, the net's load and the worst
# input slew of the driver at the slow corner. Clock nets, ties, macros and the spares themselves
# are left out.
proc driver_table {file_name scene_name} {
  global tie_cells
  set scene [sta::find_scene $scene_name]
  set file [open $file_name w]
  puts $file [join {net driver cell pin x_um y_um load_ff input_slew_ns} "\t"]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master getName] in $tie_cells || [string match spare_* [$inst getName]]} { continue }
    set path [string map {[ \\[ ] \\]} [$inst getName]]
    set output [get_pins -quiet $path/[[$driver getMTerm] getName]]
    if {$output eq "" || [get_property $output is_clock]} { continue }
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$sta_net eq ""} {
      utl::error FLW 300 "the timer has no net [$net getName]"
    }
    set input_slew 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
      set pin [get_pins -quiet $path/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { continue }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $input_slew} { set input_slew $slew }
    }
    set box [$inst getBBox]
    puts $file [join [list [$net getName] [$inst getName] [$master getName] [[$driver getMTerm] getName] \
      [format %.3f [um [$box xCenter]]] [format %.3f [um [$box yCenter]]] \
      [format %.4f [expr {[$sta_net capacitance $scene max] * 1e15}]] [format %.4f $input_slew]] "\t"]
    incr count
  }
  close $file
  return $count
}
