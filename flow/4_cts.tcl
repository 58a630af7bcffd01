source flow/settings.tcl
set reports [stage_begin 4_cts]
set started [clock seconds]
load_checkpoint 3_place 1
read_constraints -modes
set_routing_layers -signal $signal_layers -clock $clock_layers
source scripts/clock_report.tcl
set block [ord::get_db_block]

# CLOCK SINKS
# Registers and macro clock pins reached from a clock port, through clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend leaves {*}[clock_leaves $gated] }
      continue
    }
    lappend leaves $iterm
  }
  return $leaves
}

proc clock_gate_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *dlclkp* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets [$gated getName] {*}[clock_gate_nets $gated] }
  }
  return $nets
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

# CHANNEL
# The trunk of core_clk runs along the middle of the channel between the north and south macro
# rows, where no macro blocks the clock layers.
set north_bottom 1e30
set south_top -1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq $row_orient(north)} {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
}
set channel_y [expr {($north_bottom + $south_top) / 2}]

# TRUNKS
# A trunk is a chain of large clock buffers from the root pin to the centroid of the clock's
# registers and macro pins, one stage for each trunk_stage_length of wire, on a rule of double
# width and spacing.
proc build_trunk {clock end_x end_y} {
  global block trunk_cell trunk_stage_length reset_entry_inset
  set net [[$block findBTerm $clock] getNet]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set west [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2}]
  set start_x [expr {$west ? [um [$core xMin]] + $reset_entry_inset : [um [$core xMax]] - $reset_entry_inset}]
  if {[pin_edge [$block findBTerm $clock]] in {north south}} {
    lassign [pin_entry [$block findBTerm $clock] [dbu $reset_entry_inset]] start_x pin_y
    set start_x [um $start_x]
    set pin_y [um $pin_y]
  }
  set length [expr {abs($end_x - $start_x) + abs($end_y - $pin_y)}]
  set stages [expr {max(1, int(ceil($length / $trunk_stage_length)))}]
  set places [list [list $start_x $pin_y]]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend places [list [expr {$start_x + ($end_x - $start_x) * $stage / double($stages)}] $end_y]
  }
  set trunk_nets [list [$net getName]]
  set buffers {}
  set index 0
  foreach place $places {
    set load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    insert_buffer -buffer_cell $trunk_cell -load_pins $load_pins -location $place \
      -buffer_name ${clock}_trunk_$index -net_name ${clock}_trunk_$index
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} {
      utl::error FLW 72 "the trunk of $clock did not take the loads of [$net getName]"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm X] getNet]
    lappend trunk_nets [$net getName]
    incr index
  }
  foreach buffer $buffers { $buffer setDoNotTouch 1 }
  return $trunk_nets
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf buffer of its own beside it. Left to the tree builder, one leaf
# drove the clk1 pins of two macros over 500 um of the outer strip, and the slew there reached
# 0.17 ns at the typical corner, over the 0.15 ns that sign-off allows.
set macro_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} { continue }
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax] \
                      ? [$macro_box yMin] - [dbu $macro_leaf_offset] : [$macro_box yMax] + [dbu $macro_leaf_offset]}]]
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/$pin_name]
    insert_buffer -buffer_cell $macro_leaf_cell -load_pins $pin -location [list $x $y] \
      -buffer_name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_${pin_name}_leaf -net_name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$pin_name
    set leaf [[lindex [lmap it [[$iterm getNet] getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0] getInst]
    $leaf setDoNotTouch 1
    lappend macro_leaves $leaf
  }
}
figure sram_clock_leaves [llength $macro_leaves]

# SINKS AND CENTROIDS
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : $clock_tree_style}]
if {$clock_tree ni {builder trunk}} {
  utl::error FLW 74 "CLOCK_TREE is $clock_tree, not builder or trunk"
}
if {$clock_tree eq "trunk"} {
  create_ndr -name clock_trunk -width {met1:met2 *1 met3:met4 *2 met5 *1} -spacing {met1:met2 *1 met3:met4 *2 met5 *1}
}
set tap_nets {}
set gated_nets {}
set sink_table {}
foreach clock {core_clk fabric_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set leaves [clock_leaves $port_net]
  set gated [clock_gate_nets $port_net]
  lassign [centroid $leaves] center_x center_y
  set end_y [expr {$clock eq "core_clk" ? $channel_y : $center_y}]
  set stages -
  if {$clock_tree eq "trunk"} {
    set trunk_nets [build_trunk $clock $center_x $end_y]
    foreach net_name [lrange $trunk_nets 0 end-1] {
      assign_ndr -ndr clock_trunk -net $net_name
    }
    lappend tap_nets [lindex $trunk_nets end]
    lappend gated_nets {*}$gated
    set stages [expr {[llength $trunk_nets] - 1}]
  }
  lappend sink_table [format "%-11s %7d %7d %9.1f %9.1f %7s" $clock [llength $leaves] [llength $gated] \
    $center_x $end_y $stages]
}
set file [open $reports/clock_sinks.txt w]
puts $file "Clock tree: $clock_tree. Leaves are registers and macro clock pins, behind clock gates too."
puts $file [format "%-11s %7s %7s %9s %9s %7s" clock leaves gates "trunk x" "trunk y" stages]
puts $file [join $sink_table \n]
close $file

# CLOCK TREES
# The builder's own tree from the root pins is kept. With a trunk to the centroid, the clock
# gates' branches must be built first so that the tree below the trunk can balance against
# them, and that tree was 0.8 ns later with three times the skew (runs/r07_clock_trees.rst).
# The SRAM clock pins and the clock gates belong to the same trees as the registers, and the
# SRAMs are balanced with them; the clock report shows their offset from the registers.
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
estimate_parasitics -placement
if {$clock_tree eq "trunk"} {
  clock_tree_synthesis -buf_list $cts_cells -max_skew $cts_max_skew -clk_nets $gated_nets
  clock_tree_synthesis -buf_list $cts_cells -max_skew $cts_max_skew -clk_nets $tap_nets
} else {
  clock_tree_synthesis -buf_list $cts_cells -max_skew $cts_max_skew
}
report_cts -out_file $reports/cts.rpt

# PROPAGATED CLOCKS
# Port delays follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints -modes -again
check_constraints
estimate_parasitics -placement

# ROOT DELAY
# The chip clocks its ramp and echo registers at the mean core_clk arrival of release 1.x. The
# 98.304 MHz grade's tree is shorter, and its length moved by 0.4 ns at ss between runs with the
# placement, so the number of clock buffers in series at the root pin is taken from the built
# tree: the count whose predicted finished arrival is nearest the target at both corners.
proc mean_register_arrival {clock scene} {
  global sram_master
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} { continue }
    set timing [clock_pin_timing $pin $scene]
    if {[dict exists $timing $clock]} {
      lappend latencies [expr {[tcl::mathop::+ {*}[dict get $timing $clock]] / 2.0}]
    }
  }
  if {[llength $latencies] == 0} {
    utl::error FLW 74 "no register sees a rising $clock edge in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set core [$block getCoreArea]
set root_delay_cells {}
set file [open $reports/root_delay.txt w]
puts $file [format "%-11s %-10s %9s %9s %9s %9s" clock scene "tree" "target" "buffers" "predicted"]
foreach {clock setting} $clock_root_delay {
  set arrival [lmap scene $main_scenes { mean_register_arrival $clock $scene }]
  set count 0
  set error 1e9
  for {set trial 0} {$trial <= [dict get $setting most]} {incr trial} {
    set worst 0.0
    foreach now $arrival target [dict get $setting target] change [dict get $setting to_finish] step [dict get $setting step] {
      set worst [expr {max($worst, abs($now + $change + $trial * $step - $target))}]
    }
    if {$worst < $error - 1e-6} {
      set count $trial
      set error $worst
    }
  }
  foreach scene $main_scenes now $arrival target [dict get $setting target] change [dict get $setting to_finish] step [dict get $setting step] {
    puts $file [format "%-11s %-10s %9.3f %9.3f %9d %9.3f" $clock $scene $now $target $count [expr {$now + $change + $count * $step}]]
  }

  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set west [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2}]
  set x [expr {$west ? [um [$core xMin]] + $reset_entry_inset : [um [$core xMax]] - $reset_entry_inset}]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set step_x [expr {$west ? 6.0 : -6.0}]
  set step_y 0.0
  set edge [pin_edge [$block findBTerm $clock]]
  if {$edge in {north south}} {
    lassign [pin_entry [$block findBTerm $clock] [dbu $reset_entry_inset]] x y
    set x [um $x]
    set y [um $y]
    set step_x 0.0
    set step_y [expr {$edge eq "north" ? -6.0 : 6.0}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set net_name [[[$block findBTerm $clock] getNet] getName]
    insert_buffer -buffer_cell [dict get $setting cell] -load_pins [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] \
      -location [list [expr {$x + $step_x * $index}] [expr {$y + $step_y * $index}]] \
      -buffer_name ${clock}_root_delay_$index -net_name ${clock}_root_delay_$index
    set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} {
      utl::error FLW 73 "the root delay of $clock did not take the loads of its pin"
    }
    lappend root_delay_cells [[lindex $loads 0] getInst]
  }
  figure ${clock}_root_delay_cells $count
}
close $file
foreach inst $root_delay_cells {
  $inst setDoNotTouch 1
}
if {[llength $root_delay_cells] > 0} {
  read_constraints -modes -again
  check_constraints
  estimate_parasitics -placement
}
clock_report $reports/clock_tree_built.txt $main_scenes [list $sram_master]
timing_figures $reports/timing_tree_built.txt $scenes 0

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# LEGALIZATION
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# SCAN ENABLE
set scan_enable_loads [scan_enable_fanout]
if {$scan_enable_loads > $scan_enable_max_fanout} {
  utl::error FLW 70 "a net behind $scan_enable_port drives $scan_enable_loads pins, over $scan_enable_max_fanout"
}

# REPORTS
estimate_parasitics -placement
set unclocked [clock_report $reports/clock_report.txt $main_scenes [list $sram_master]]
if {$unclocked > 0} {
  utl::error FLW 71 "$unclocked clock pins see no rising clock edge, see $reports/clock_report.txt"
}
timing_figures $reports/timing_summary.txt $scenes
timing_reports $scenes
reset_checks $reports/reset_checks.txt [lsearch -all -inline -not $scenes layout_*]
area_figures
clock_figures $main_scenes
figure hold_buffers $hold_buffers
figure scan_enable_largest_fanout $scan_enable_loads
figure run_time_s [expr {[clock seconds] - $started}]

write_checkpoint 4_cts
