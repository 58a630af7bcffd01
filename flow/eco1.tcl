source flow/settings.tcl
source flow/eco1_common.tcl
set reports [stage_begin eco1]
set started [clock seconds]
set start_dir $::env(START_DIR)

# START DATABASE
# The finished layout of release 1.0, with every mode and corner as a scene of its own. The make
# rule has checked its DEF and netlist against the release checksums.
foreach corner $corners {
  read_liberty [dict get $corner_cells $corner]
}
read_liberty $kit(sram_lib)
read_db $start_dir/6_finish.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING BEFORE
foreach corner $corners {
  foreach mode [dict keys $modes] {
    read_spef -corner ${mode}_$corner $start_dir/6_final_$corner.spef
  }
}
timing_figures $reports/timing_before.txt $scenes 0

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "the start has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 121 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# A net of the release netlist, checked against the cell and pin that drive it there.
proc start_net {name driver master pin} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 122 "the start has no net $name"
  }
  set inst [instance $driver]
  if {[[$inst getMaster] getName] ne $master || [pin_net $inst $pin] ne $net} {
    utl::error FLW 123 "$name is not driven by $driver/$pin of $master"
  }
  return $net
}

proc cell_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 124 "no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

# STATE BEFORE THE CHANGE
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler [$inst getMaster]]} { continue }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set placement_before [placement_state]
set pins_before [net_pins]

# ANCHORS
# The sticky flag sits beside the other sticky STATUS bits and takes the clock leaf, reset
# buffer and scan enable buffer of the skip flag. The other nets are named in the plan, with the
# cell that drives each in release 1.0.
set skip_flop     [instance {u_control_registers.skip$_DFF_PP0_}]
set response_flop [instance {u_control_registers.resp_rdata[5]$_DFFE_PP0P_}]
set skip_q        [pin_net $skip_flop Q]
set status_write  [start_net _29371_ _56259_ sky130_fd_sc_hd__nor2_2 Y]
set gain_write    [start_net _01643_ _30477_ sky130_fd_sc_hd__nor2_1 Y]
set reflectivity_write_n [start_net _01831_ _30663_ sky130_fd_sc_hd__or3_2 X]
set busy          [start_net _02411_ _31241_ sky130_fd_sc_hd__or3b_1 X]
set status_hit    [start_net net3087 rebuffer3087 sky130_fd_sc_hd__inv_4 Y]
set write_bit5    [start_net {u_register_bridge.req_wdata[5]} {u_register_bridge.req_wdata[5]$_DFFE_PP_} \
                     sky130_fd_sc_hd__sedfxtp_1 Q]
set request_valid [start_net u_register_bridge.req_valid {u_register_bridge.req_valid$_DFF_PP0_} \
                     sky130_fd_sc_hd__sdfrtp_1 Q]
set read_bit5     [pin_net $response_flop D]

set id_bit0_cell  [instance _30910_]
set id_bit1_cell  [instance _30914_]
set id_bit0       [start_net _02080_ _30910_ sky130_fd_sc_hd__a21oi_1 Y]
set id_bit1       [start_net _02084_ _30914_ sky130_fd_sc_hd__a32oi_1 Y]
set address_bit2  [start_net net5575 rebuffer5575 sky130_fd_sc_hd__buf_6 X]
set fabric_idle   [start_net net5508 rebuffer5508 sky130_fd_sc_hd__inv_1 Y]
set fabric_take   [start_net net5506 rebuffer5506 sky130_fd_sc_hd__inv_1 Y]
set core_ready    [start_net _00749_ _29591_ sky130_fd_sc_hd__inv_4 Y]
set fifo_empty    [start_net net2838 rebuffer2838 sky130_fd_sc_hd__buf_1 X]
set hold_read     [start_net net6879 rebuffer6879 sky130_fd_sc_hd__inv_4 Y]
set read_bit1     [start_net net6430 {u_ahb_slave.hrdata[1]$_DFFE_PP0P_} sky130_fd_sc_hd__sdfrtp_4 Q]

# The chain link from the skip flag to the flop after it
set next_flop ""
foreach iterm [$skip_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next_flop [$iterm getInst]
  }
}
if {$next_flop eq ""} {
  utl::error FLW 125 "no scan flop takes the skip flag at SCD"
}
puts "eco1: the chain goes from [$skip_flop getName] to [$next_flop getName]"

# NEW CELLS
proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [cell_master $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 126 "could not create $name"
  }
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc join_pins {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Sticky flag, its set and clear terms, and bit 5 of the read path. The release decodes a
# REFLECTIVITY write and a GAIN write apart, one of them inverted, so a NAND with one inverted
# input joins them. Since no other field of STATUS uses bit 5, the read term is ORed into the
# response register's existing next state.
set flag_net  [new_net u_control_registers.table_write_busy]
set write_net [new_net eco1_table_write_any]
set clear_net [new_net eco1_table_clear_n]
set next_net  [new_net eco1_table_next_state]
set read_net  [new_net eco1_status_bit5_next]

set flag_flop [new_cell sdfrtp_1 {u_control_registers.table_write_busy$_DFF_PP0_}]
set write     [new_cell nand2b_2 eco1_table_write]
set clear     [new_cell nand2_1 eco1_table_clear]
set next      [new_cell a22o_1 eco1_table_next]
set read      [new_cell a31o_1 eco1_status_bit5]

join_pins $write [list A_N $gain_write B $reflectivity_write_n Y $write_net]
join_pins $clear [list A $status_write B $write_bit5 Y $clear_net]
join_pins $next  [list A1 $clear_net A2 $flag_net B1 $write_net B2 $busy X $next_net]
join_pins $read  [list A1 $request_valid A2 $status_hit A3 $flag_net B1 $read_bit5 X $read_net]
join_pins $response_flop [list D $read_net]
join_pins $flag_flop [list D $next_net Q $flag_net \
  CLK [pin_net $skip_flop CLK] RESET_B [pin_net $skip_flop RESET_B] SCE [pin_net $skip_flop SCE] \
  SCD $skip_q]

# The flag joins the chain right after the skip flag.
join_pins $next_flop [list SCD $flag_net]

# ID bits 0 and 1 of the fabric read path, whose cells are replaced: for a read of address 0,
# bit 0 becomes 0 and bit 1 becomes 1.
set select_net [new_net eco1_id_bit1_term]
set id_bit0_new [new_cell and3b_1 eco1_id_bit0]
set id_select   [new_cell nand2b_1 eco1_id_bit1_select]
set id_bit1_new [new_cell a22oi_1 eco1_id_bit1]
set replaced [list [$id_bit0_cell getName] [$id_bit1_cell getName]]
odb::dbInst_destroy $id_bit0_cell
odb::dbInst_destroy $id_bit1_cell
join_pins $id_bit0_new [list A_N $fabric_idle B $address_bit2 C $core_ready X $id_bit0]
join_pins $id_select   [list A_N $fifo_empty B $address_bit2 Y $select_net]
join_pins $id_bit1_new [list A1 $fabric_take A2 $select_net B1 $hold_read B2 $read_bit1 Y $id_bit1]

set added [list $flag_flop $write $clear $next $read $id_bit0_new $id_select $id_bit1_new]
connect_supplies

# PLACEMENT IN FREE SITES
# Each new cell goes to the nearest run of sites held only by fill, measured from the centre of
# the cells that it connects to (clock, reset and scan enable left out). A site beside a tie
# cell stays free, since only fill may abut one.
proc site_width {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# Copies of a start net: the nets behind it through buffers and pairs of inverters, which carry
# the same value. A new input may take whichever copy runs nearest.
proc copies_of {net} {
  set found [list $net]
  set queue [list $net 0]
  for {set index 0} {$index < [llength $queue]} {incr index 2} {
    lassign [lrange $queue $index [expr {$index + 1}]] current inversions
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set output [single_input $inst]
      if {$output eq ""} { continue }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} { continue }
      set parity [expr {$output eq "Y" ? 1 - $inversions : $inversions}]
      lappend queue $next $parity
      if {!$parity} { lappend found $next }
    }
  }
  return $found
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Each signal pin of a new cell pulls the cell toward the nearest cell on its net (any copy for
# an input from the start), and a new cell on it counts at its current target. A few rounds
# settle cells that connect mainly to each other. Clock, reset and scan enable pins do not pull.
proc placement_targets {added copies} {
  set targets [dict create]
  foreach inst $added {
    dict set targets $inst {}
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} { continue }
        set nets [expr {[dict exists $copies $net] ? [dict get $copies $net] : [list $net]}]
        set points {}
        foreach each $nets {
          foreach other [$each getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} { continue }
            if {[dict exists $targets $cell]} {
              if {[dict get $targets $cell] ne ""} { lappend points [dict get $targets $cell] }
            } else {
              lappend points [cell_centre $cell]
            }
          }
        }
        if {[llength $points] > 0} { lappend groups $points }
      }
      set estimate [dict get $targets $inst]
      if {$estimate eq ""} {
        set all [concat {*}$groups]
        set estimate [list [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 0}]] / [llength $all]}] \
                           [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 1}]] / [llength $all]}]]
      }
      set sum_x 0
      set sum_y 0
      foreach points $groups {
        lassign [nearest $points $estimate] x y
        incr sum_x $x
        incr sum_y $y
      }
      dict set targets $inst [list [expr {$sum_x / [llength $groups]}] [expr {$sum_y / [llength $groups]}]]
    }
  }
  return $targets
}

proc nearest {points point} {
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach candidate $points {
    lassign $candidate x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Spans of each row held by cells other than fill, with the tie cells' spans padded by a site
proc index_rows {} {
  global tie_cells taken_spans
  set site [site_width]
  set taken_spans [dict create]
  set rows [lsort -integer -unique [lmap row [[ord::get_db_block] getRows] { [$row getBBox] yMin }]]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [is_filler [$inst getMaster]]} { continue }
    set cell [$inst getBBox]
    set low [$cell xMin]
    set high [$cell xMax]
    if {[[$inst getMaster] getName] in $tie_cells} {
      set low [expr {$low - $site}]
      set high [expr {$high + $site}]
    }
    if {[$cell dy] <= $row_height} {
      dict lappend taken_spans [$cell yMin] [list $low $high]
      continue
    }
    foreach y $rows {
      if {$y >= [$cell yMax]} { break }
      if {$y + $row_height > [$cell yMin]} {
        dict lappend taken_spans $y [list $low $high]
      }
    }
  }
}

proc row_occupancy {row} {
  global taken_spans
  set y [[$row getBBox] yMin]
  return [expr {[dict exists $taken_spans $y] ? [dict get $taken_spans $y] : {}}]
}

# Wires of the start on li1 and met1, and the vias from them, also take sites: the route stage
# holds every such wire, so a new cell under one would have pins that no route can reach. Only
# nets near the targets are read.
proc index_wires {targets reach} {
  global taken_spans
  set block [ord::get_db_block]
  set rows [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set low_layers {li1 met1}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} { continue }
    set box [$wire getBBox]
    set near 0
    foreach {x y} $targets {
      if {[$box xMin] < $x + $reach && [$box xMax] > $x - $reach && [$box yMin] < $y + $reach && [$box yMax] > $y - $reach} {
        set near 1
        break
      }
    }
    if {!$near} { continue }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ni $low_layers} { continue }
      } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
        continue
      }
      foreach y $rows {
        if {$y >= [$shape yMax]} { break }
        if {$y + $row_height > [$shape yMin]} {
          dict lappend taken_spans $y [list [$shape xMin] [$shape xMax]]
          incr count
        }
      }
    }
  }
  return $count
}

proc fits {taken low high} {
  foreach span $taken {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} { return 0 }
  }
  return 1
}

proc free_spot {inst target_x target_y} {
  set block [ord::get_db_block]
  set site [site_width]
  set width [[$inst getMaster] getWidth]
  set rows [lsort -command [list row_distance $target_y] [$block getRows]]
  set best ""
  set best_cost 1e30
  foreach row [lrange $rows 0 11] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$dy >= $best_cost} { break }
    set taken [row_occupancy $row]
    set origin [$box xMin]
    set start [expr {$origin + round(($target_x - $width / 2 - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} { continue }
        if {![fits $taken $x [expr {$x + $width}]]} { continue }
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best [list $row $x]
          set best_cost $cost
        }
      }
      if {$step * $site > $best_cost} { break }
    }
  }
  if {$best eq ""} {
    utl::error FLW 127 "no free sites near [$inst getName]"
  }
  return $best
}

proc row_distance {target_y first second} {
  set a [expr {abs([[$first getBBox] yMin] - $target_y)}]
  set b [expr {abs([[$second getBBox] yMin] - $target_y)}]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

proc fill_of_row {y} {
  global fill_rows
  if {![info exists fill_rows]} {
    set fill_rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_filler [$inst getMaster]]} {
        dict lappend fill_rows [[$inst getBBox] yMin] $inst
      }
    }
  }
  return [expr {[dict exists $fill_rows $y] ? [dict get $fill_rows $y] : {}}]
}

# Fill under the new cell is removed and the cell placed in the row's orientation.
proc place_in {inst row x} {
  set box [$row getBBox]
  set high [expr {$x + [[$inst getMaster] getWidth]}]
  set removed {}
  foreach other [fill_of_row [$box yMin]] {
    set cell [$other getBBox]
    if {[$cell xMin] >= $high || [$cell xMax] <= $x} { continue }
    lappend removed [$other getName]
    dict set ::fill_rows [$box yMin] [lsearch -all -inline -not -exact [dict get $::fill_rows [$box yMin]] $other]
    odb::dbInst_destroy $other
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  dict lappend ::taken_spans [$box yMin] [list $x $high]
  return $removed
}

index_rows
set copies [dict create]
foreach net [list $status_write $gain_write $reflectivity_write_n $busy $status_hit $write_bit5 $request_valid \
               $address_bit2 $fabric_idle $fabric_take $core_ready $fifo_empty $hold_read $read_bit1] {
  dict set copies $net [copies_of $net]
}
set targets [placement_targets $added $copies]
set wire_spans [index_wires [concat {*}[dict values $targets]] [dbu 250]]
puts "eco1: $wire_spans wire and via spans on li1 and met1 near the new cells"
set fill_removed {}
set placed_file [open $reports/placed_cells.txt w]
puts $placed_file [format "%-44s %-28s %10s %10s  %s" cell master "x (um)" "y (um)" "fill removed"]
foreach inst $added {
  lassign [dict get $targets $inst] target_x target_y
  lassign [free_spot $inst $target_x $target_y] row x
  set removed [place_in $inst $row $x]
  lappend fill_removed {*}$removed
  puts $placed_file [format "%-44s %-28s %10.2f %10.2f  %s" [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um [[$row getBBox] yMin]] [join $removed]]
}
close $placed_file
check_placement -verbose

# Each input from the start takes the copy of its net with the cell nearest to the new cell.
set copy_file [open $reports/input_copies.txt w]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $copies $net] || [$iterm isOutputSignal]} { continue }
    set best $net
    set best_distance 1e30
    foreach copy [dict get $copies $net] {
      foreach other [$copy getITerms] {
        if {[$other getInst] eq $inst} { continue }
        lassign [cell_centre [$other getInst]] x y
        lassign [cell_centre $inst] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
    }
    puts $copy_file [format "%-28s %-6s %-40s %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$best getName]]
  }
}
close $copy_file

# WIRES OF TOUCHED NETS
# A net keeps its wires only while its pins are the same pins of the same cells as at the start.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} { continue }
  lappend touched $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    utl::error FLW 128 "net $name was removed"
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort $touched] "\n"]
close $file

# FILL
# Only the gaps that the new cells left are filled, under names of their own.
filler_placement -prefix ECO1_FILL_ $filler_cells
connect_supplies
check_supply_pins
check_placement -verbose
check_tie_neighbours
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $reports/grid_$net_name.rpt
}


# CHANGE RECORD
set placement_after [placement_state]
set moved {}
set removed {}
dict for {name state} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend removed $name
  } elseif {[dict get $placement_after $name] ne $state} {
    lappend moved $name
  }
}
if {[lsort $removed] ne [lsort $replaced]} {
  utl::error FLW 129 "cells removed: $removed, where the change replaces $replaced"
}
if {[llength $moved] > 0} {
  utl::error FLW 130 "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
set fill_added [lmap inst [$block getInsts] {
  if {![string match ECO1_FILL_* [$inst getName]]} { continue }
  $inst getName
}]
set file [open $reports/change.txt w]
puts $file "cells added      [join [lmap inst $added {$inst getName}]]"
puts $file "cells removed    [join $removed]"
puts $file "fill removed     [join $fill_removed]"
puts $file "fill added       [join $fill_added]"
puts $file "nets rerouted    [join [lsort $touched]]"
close $file
figure cells_added [llength $added]
figure cells_removed [llength $removed]
figure cells_moved [llength $moved]
figure fill_removed [llength $fill_removed]
figure fill_added [llength $fill_added]
figure nets_touched [llength $touched]

# CHECKPOINT
# The touched nets leave here without wires. The route stage routes them with every other wire
# held, and the finish stage reads the result.
write_db  $flow_dir/eco1_placed.odb
write_def $flow_dir/eco1_placed.def
figure run_time_s [expr {[clock seconds] - $started}]
