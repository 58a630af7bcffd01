# SPARE CELLS OF THE 98.304 MHZ GRADE AND OF RELEASE 3.0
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

# The fabric zone holds the AHB-Lite slave and the register bridge: west of the first macro
# column on the 1.x outline, and in the 3.0 slot the layout's fabric zone between the terrain and
# histogram columns with the north strip below the AHB-Lite pins. The release 1.3 fix took these
# spares there, at most one cluster's stock of a type from any cluster, so the zone's clusters
# carry twice the mix and try a flop at every grid point, and the zone must hold at least twice
# each count.
set spare_fabric_zone [dict get {base west_of_macros fast west_of_macros
                                 compact {{zone fabric} {below_pins north ahb}}} $grade]
set spare_zone_usage {sdfrtp_1 3 buf_4 4 inv_1 7 a21oi_1 2 nand3_1 5 nor2_1 2 nand2_1 4}
set spare_zone_factor 2

# At the 3.0 slot's utilization few sites hold fill alone once the layout is routed, so the
# floorplan reserves the sites of every grid cluster with hard blockages (spare_reserve.tcl) and
# the power grid stage keeps met1 off them (spare_reserve_met1.tcl); the spare stage removes
# both. A box holds a flop, the tie and the gates, with sites to spare around its taps.
set spare_reserved      [dict get {base 0 fast 0 compact 1} $grade]
set spare_reserve_rows  3     ;# rows of a box of the mix
set spare_zone_rows     4     ;# rows of a box of the fabric zone's double mix
set spare_reserve_slack 0.25  ;# sites of a box beyond its cells, as a share of theirs

# A net whose driver has too little drive left for the wire to a cluster is tapped through a
# buf_4 near its driver. Where no cluster buffer lies within the net's budget, a tie and a buf_4
# of their own stand beside the driver. The margin covers the change of load between the start's
# extraction and the final one.
set spare_budget_margin 2.0   ;# um
set spare_budget_spread 40.0  ;# um, most a buffer may stand from its driver
set spare_satellite_cells {buf_4}

# Ports of the groups named GROUP on EDGE of a pin order file, buses expanded
proc pin_group_ports {file_name edge group} {
  set ports {}
  set current ""
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    set line [string trim $line]
    if {[regexp {^\[(\w+)\]$} $line -> current]} { continue }
    if {$current ne $edge || ![regexp {^(\w+):\s+(.+)$} $line -> name words] || $name ne $group} { continue }
    foreach word $words {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$bus\[$bit\]" }
      } else {
        lappend ports $word
      }
    }
  }
  close $file
  return $ports
}

# The fabric zone as a list of boxes {x_low y_low x_high y_high} in dbu. A point is inside a box
# from its low corner up to its high one, which it must stay below. A part of the zone is the
# layout zone of that name between its macro columns, over the core's height, or the outer strip
# below a group of pins, over the span of those pins.
proc fabric_zone_boxes {} {
  global spare_fabric_zone macro_halo pin_order_file north_strip south_strip zones
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set halo [dbu $macro_halo]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      dict set columns [$box xMin] [$box xMax]
    }
  }
  if {$spare_fabric_zone eq "west_of_macros"} {
    set east [$core xMax]
    foreach {low high} $columns {
      set east [expr {min($east, $low - $halo)}]
    }
    return [list [list [$die xMin] [$die yMin] $east [expr {[$die yMax] + 1}]]]
  }
  set columns [lsort -integer -stride 2 -index 0 $columns]
  set boxes {}
  foreach part $spare_fabric_zone {
    switch [lindex $part 0] {
      zone {
        set name [lindex $part 1]
        set before 0
        set found 0
        foreach {zone kind width} $zones {
          if {$zone eq $name} {
            set found 1
            break
          }
          if {$kind eq "macro"} { incr before }
        }
        if {!$found} {
          utl::error FLW 350 "the layout has no zone $name for the fabric zone"
        }
        set low [expr {$before == 0 ? [$core xMin] : [lindex $columns [expr {2 * $before - 1}]] + $halo}]
        set high [expr {2 * $before >= [llength $columns] ? [$core xMax] : [lindex $columns [expr {2 * $before}]] - $halo}]
        lappend boxes [list $low [$core yMin] $high [expr {[$core yMax] + 1}]]
      }
      below_pins {
        lassign $part - edge group
        if {$edge ni {north south}} {
          utl::error FLW 350 "no fabric zone below pins of the $edge edge"
        }
        set ports [pin_group_ports $pin_order_file $edge $group]
        if {[llength $ports] == 0} {
          utl::error FLW 351 "$pin_order_file has no group $group on the $edge edge"
        }
        set low [$die xMax]
        set high [$die xMin]
        foreach port $ports {
          set bterm [$block findBTerm $port]
          if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            utl::error FLW 352 "port $port of the fabric zone has no pin"
          }
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set low [expr {min($low, [$box xMin])}]
          set high [expr {max($high, [$box xMax])}]
        }
        if {$edge eq "north"} {
          lappend boxes [list $low [expr {[$core yMax] - [dbu $north_strip]}] $high [expr {[$core yMax] + 1}]]
        } else {
          lappend boxes [list $low [$core yMin] $high [expr {[$core yMin] + [dbu $south_strip]}]]
        }
      }
      default {
        utl::error FLW 350 "no fabric zone of the kind $part"
      }
    }
  }
  return $boxes
}

proc in_zone {boxes x y} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { return 1 }
  }
  return 0
}

# The zone's boxes in um, for reports
proc zone_text {boxes} {
  join [lmap box $boxes { join [lmap value $box { format %.3f [um $value] }] }] " ; "
}

# The settings and cluster points of the floorplan's reserve report, as {settings points}. A
# point is {x y origin state box pieces} in dbu, with an empty box where none is reserved.
proc read_spare_reserve {file_name} {
  set settings [dict create]
  set points {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\d+\s+(\S+)\s+(?:yes|no)\s+(reserved|sparse|empty|no_room)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} \
           $line - origin state x y x_low y_low x_high y_high pieces]} {
      set box [expr {$state eq "reserved" ? [lmap value [list $x_low $y_low $x_high $y_high] { dbu $value }] : {}}]
      lappend points [list [dbu $x] [dbu $y] $origin $state $box $pieces]
    } elseif {[regexp {^(pitch_um|edge_inset_um|spread_um|reach_um|shift_um|cluster|zone_cluster|fabric_zone_um)\s+(.+)$} $line - key value]} {
      dict set settings $key [join [string trim $value]]
    } elseif {![regexp {^(|Spare cluster sites .*|setting\s+value|(mix|zone)_box\s.*|summary\s+count|\s*[a-z][a-z0-9 ]*\s+\d+|point\s+origin\s.*)$} $line]} {
      close $file
      utl::error FLW 326 "unparsed line in $file_name: $line"
    }
  }
  close $file
  if {[llength $points] == 0} {
    utl::error FLW 327 "$file_name lists no cluster point"
  }
  return [list $settings $points]
}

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
