# SPARE CELLS
# The reach of a spare gate is derived in the plan from a drive-1 NOR2 with its typical load. The
# lattice is staggered, so a point of the core is at most one pitch from a grid point, and a
# cluster's cells lie within the spread of their grid point: pitch plus spread is the reach.
set spare_pitch       95.0
set spare_spread      25.0     ;# um, Manhattan, from a cell's centre to its grid point
set spare_reach       120.0
set spare_flop_reach  950.0    ;# flops stand only near leaves of flops, see the plan
set spare_flop_spacing 215.0   ;# a flop is tried where no flop stands within this distance
set spare_shift_max   40.0     ;# how far a grid point may move to find room for its cluster
set spare_leaf_reach  60.0     ;# um from a spare flop to the nearest sink of its leaf
set spare_edge_inset  15.0     ;# grid points stay this far inside the core
set spare_tie_master  conb_1
set spare_flop_master sdfrtp_1

# Cells of every cluster, widest first after the flop, which only some clusters take
set spare_gates {a22oi_1 buf_4 nand3_1 a21oi_1 nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1}

# Clock ports of the two domains
set spare_clock_roots {core_clk fabric_clk}

# The clock port behind a leaf, through clock buffers, inverters and clock gates
proc clock_root_of {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clk(buf|inv)_|__(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match *dlclkp* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of each domain's tree that clock flops alone, with the points of their sinks, as
# {net clock {x y ...}}. Leaves of macros and of clock gates are balanced apart and stay as
# they are.
proc domain_leaves {} {
  global spare_clock_roots
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} { continue }
    set root [clock_root_of $net]
    if {$root ni $spare_clock_roots} { continue }
    set points {}
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK" || [string match *dlclkp* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set flops_only 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend points [$box xCenter] [$box yCenter]
    }
    if {$flops_only && [llength $points] > 0} {
      lappend leaves [list $net $root $points]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    foreach {px py} [lindex $leaf 2] {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Latency of the rising edge at the clock pins of the named leaf nets: sinks, mean, max
proc leaf_latency {file_name leaf_names scenes} {
  set file [open $file_name w]
  puts $file [format "%-34s %-11s %6s %9s %9s %9s" leaf scene sinks min mean max]
  foreach name $leaf_names {
    set net [[ord::get_db_block] findNet $name]
    foreach scene $scenes {
      set latencies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { continue }
        sta::with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        foreach {- early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
          lappend latencies [expr {($early + $late) / 2.0}]
        }
      }
      if {[llength $latencies] == 0} {
        puts $file [format "%-34s %-11s %6s %9s %9s %9s" $name $scene 0 - - -]
        continue
      }
      set sorted [lsort -real $latencies]
      puts $file [format "%-34s %-11s %6d %9.3f %9.3f %9.3f" $name $scene [llength $latencies] \
        [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $sorted end]]
    }
  }
  close $file
}
