source flow/settings.tcl
source flow/eco2_common.tcl
source flow/fast_spares_common.tcl
source scripts/clock_report.tcl
set reports [stage_begin fast_spares]
set started [clock seconds]
set start_dir $::env(START_DIR)

# START DATABASE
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
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING AND CLOCKS BEFORE
foreach corner $corners {
  foreach mode [dict keys $modes] {
    read_spef -corner ${mode}_$corner $start_dir/6_final_$corner.spef
  }
}
timing_figures $reports/timing_before.txt $scenes 0
clock_report $reports/clock_before.txt $main_scenes [list $sram_master]

# DRIVE BUDGETS
# The wire that each tappable net can still take to a spare buf_4 at the slow corner
figure tappable_nets [driver_table $reports/drivers_before.tsv func_slow]
exec $::env(PYTHON_EXE) scripts/spare_drive.py budget --nets $reports/drivers_before.tsv --liberty $kit(lib_slow) \
  --out $reports/budgets_before.tsv
set budget_rows {}
set file [open $reports/budgets_before.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] net - - x y - - budget
  lappend budget_rows [list $net [dbu $x] [dbu $y] [dbu $budget]]
}
close $file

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
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 310 "the start already has a spare cell, [$inst getName]"
  }
}

# RESERVED SITES
# The 3.0 floorplan holds each cluster's sites with hard blockages and lists them, with every
# cluster point, in its reserve report (SPARE_RESERVE), and the power grid stage adds met1
# obstructions over them. The report must have been made with the spare settings of this stage.
# The blockages and obstructions, and any fill inside them, go before the free sites are found,
# and the report's points take the place of the lattice.
set reserve_points {}
if {$spare_reserved} {
  if {![info exists ::env(SPARE_RESERVE)] || ![file exists $::env(SPARE_RESERVE)]} {
    utl::error FLW 323 "the grade reserves spare sites, and SPARE_RESERVE names no reserve report"
  }
  set expected [dict create \
    pitch_um [format %.3f $spare_pitch] edge_inset_um [format %.3f $spare_edge_inset] \
    spread_um [format %.3f $spare_spread] reach_um [format %.3f $spare_reach] shift_um [format %.3f $spare_shift_max] \
    cluster [join [concat $spare_flop_master $spare_tie_master $spare_gates]] \
    zone_cluster [join [concat $spare_flop_master $spare_tie_master $spare_zone_gates]] \
    fabric_zone_um [zone_text [fabric_zone_boxes]]]
  lassign [read_spare_reserve $::env(SPARE_RESERVE)] found reserve_points
  dict for {key value} $expected {
    if {![dict exists $found $key] || [dict get $found $key] ne $value} {
      utl::error FLW 324 "the reserve report has $key [expr {[dict exists $found $key] ? [dict get $found $key] : "missing"}], and this stage $value; the floorplan must run again"
    }
  }

  # A box is held by one blockage for each run of its rows between the taps.
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set reserve_rows [dict create]
  foreach point $reserve_points {
    set box [lindex $point 4]
    if {$box eq ""} { continue }
    lassign $box x_low y_low x_high y_high
    for {set y $y_low} {$y < $y_high} {incr y $row_height} {
      dict lappend reserve_rows $y $box
    }
  }
  set pieces_found [dict create]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set piece [$blockage getBBox]
    if {![dict exists $reserve_rows [$piece yMin]] || [$piece dy] != $row_height} { continue }
    foreach box [dict get $reserve_rows [$piece yMin]] {
      lassign $box x_low y_low x_high y_high
      if {[$piece xMin] >= $x_low && [$piece xMax] <= $x_high} {
        dict lappend pieces_found $box $blockage
        break
      }
    }
  }
  # Each row of a box also has a met1 obstruction between its supply rails.
  set core_low [[$block getCoreArea] yMin]
  set met1_found [dict create]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met1"} { continue }
    set row [expr {$core_low + ([$shape yMin] - $core_low) / $row_height * $row_height}]
    if {![dict exists $reserve_rows $row]} { continue }
    foreach box [dict get $reserve_rows $row] {
      lassign $box x_low y_low x_high y_high
      if {[$shape xMin] >= $x_low && [$shape xMax] <= $x_high && [$shape yMax] <= $row + $row_height} {
        dict lappend met1_found $box $obstruction
        break
      }
    }
  }
  set reserve_boxes 0
  set reserve_pieces 0
  set reserve_obstructions 0
  foreach point $reserve_points {
    lassign $point - - - - box pieces
    if {$box eq ""} { continue }
    set found [expr {[dict exists $pieces_found $box] ? [dict get $pieces_found $box] : {}}]
    if {[llength $found] != $pieces} {
      utl::error FLW 325 "the reserved box [lmap value $box { um $value }] is held by [llength $found] blockages of the start, not $pieces"
    }
    set rows [expr {([lindex $box 3] - [lindex $box 1]) / $row_height}]
    set over [expr {[dict exists $met1_found $box] ? [dict get $met1_found $box] : {}}]
    if {[llength $over] != $rows} {
      utl::error FLW 328 "the reserved box [lmap value $box { um $value }] has [llength $over] met1 obstructions in the start, not $rows"
    }
    foreach blockage $found {
      odb::dbBlockage_destroy $blockage
      incr reserve_pieces
    }
    foreach obstruction $over {
      odb::dbObstruction_destroy $obstruction
      incr reserve_obstructions
    }
    incr reserve_boxes
  }
  # A tie's guard, a FIRM one-site fill, may stand inside a box and stays beside its tie.
  set reserve_fill 0
  foreach inst [$block getInsts] {
    if {![is_filler [$inst getMaster]] || [$inst getPlacementStatus] eq "FIRM"} { continue }
    set box [$inst getBBox]
    if {![dict exists $reserve_rows [$box yMin]]} { continue }
    foreach reserved [dict get $reserve_rows [$box yMin]] {
      if {[$box xMin] < [lindex $reserved 2] && [$box xMax] > [lindex $reserved 0]} {
        odb::dbInst_destroy $inst
        incr reserve_fill
        break
      }
    }
  }
  figure reserve_points [llength $reserve_points]
  figure reserve_boxes $reserve_boxes
  figure reserve_blockages_removed $reserve_pieces
  figure reserve_obstructions_removed $reserve_obstructions
  figure reserve_fill_removed $reserve_fill
}

# FREE SITES
# A spare goes only into sites that fill alone holds, outside every macro and its halo. The
# route stage holds every start wire, so a spare must not lie under a li1 wire or a contact,
# and the flop, which has met1 of its own, must also be clear of met1 wires and vias. Gates and
# ties have only li1 inside, and reach their pins through met1 tracks left free above them. A
# site beside a tie cell stays free, since only fill may abut one.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set taken_loose [dict create]
set taken_strict [dict create]

proc take_box {kinds x_low y_low x_high y_high} {
  global taken_loose taken_strict row_height
  set core [[ord::get_db_block] getCoreArea]
  set first [expr {[$core yMin] + max(0, ($y_low - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < $y_high} {incr y $row_height} {
    if {$y + $row_height > $y_low} {
      foreach kind $kinds {
        dict lappend taken_$kind $y [list $x_low $x_high]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [is_filler $master] || [$master getType] eq "BLOCK"} { continue }
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  if {[$master getName] in $tie_cells} {
    set low [expr {$low - $site}]
    set high [expr {$high + $site}]
  }
  take_box {loose strict} $low [$box yMin] $high [expr {[$box yMin] + 1}]
}

# A partial blockage (the 3.0 zones beside the macro rows) only thins the placement there.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
  set box [$blockage getBBox]
  take_box {loose strict} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set met1_rows [dict create]

proc add_met1 {x_low y_low x_high y_high} {
  global met1_rows row_height
  set core [[ord::get_db_block] getCoreArea]
  set first [expr {[$core yMin] + max(0, ($y_low - [$core yMin]) / $row_height - 1) * $row_height}]
  for {set y $first} {$y < $y_high + $row_height} {incr y $row_height} {
    for {set column [expr {$x_low / 5000}]} {$column <= $x_high / 5000} {incr column} {
      dict lappend met1_rows $y,$column [list $x_low $y_low $x_high $y_high]
    }
  }
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wire_spans 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer eq "li1"} {
      take_box {loose strict} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    } elseif {$layer eq "met1"} {
      take_box {strict} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      add_met1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    } else {
      continue
    }
    incr wire_spans
  }
}

# Free runs of each row, site aligned, as sorted {low high} pairs
proc free_runs {spans_of_rows} {
  global site row_of
  set runs_of_rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set origin [$box xMin]
    set spans [expr {[dict exists $spans_of_rows $y] ? [lsort -integer -index 0 [dict get $spans_of_rows $y]] : {}}]
    set x $origin
    set runs {}
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span low high
      set low [expr {min($low, [$box xMax])}]
      if {$low > $x} {
        set run_low [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        set run_high [expr {$origin + (($low - $origin) / $site) * $site}]
        if {$run_high > $run_low} { lappend runs [list $run_low $run_high] }
      }
      set x [expr {max($x, $high)}]
      if {$x >= [$box xMax]} { break }
    }
    set before [expr {[dict exists $runs_of_rows $y] ? [dict get $runs_of_rows $y] : {}}]
    dict set runs_of_rows $y [lsort -integer -index 0 [concat $before $runs]]
    dict set row_of $y $row
  }
  return $runs_of_rows
}

set free [dict create loose [free_runs $taken_loose] strict [free_runs $taken_strict]]
foreach kind {loose strict} {
  set count 0
  dict for {y runs} [dict get $free $kind] {
    foreach run $runs { incr count [expr {([lindex $run 1] - [lindex $run 0]) / $site}] }
  }
  figure free_sites_$kind $count
}
puts "spares: $wire_spans wire and via shapes on li1 and met1"

# PIN ACCESS
# A gate under held met1 wires is reached only through the tracks left free over its pins, so
# every input pin, and the tie's output, must have no met1 shape within the spacing margin.
set pin_margin [dbu 0.2]

proc pin_boxes {master_name} {
  global pin_boxes_of spare_tie_master
  if {[info exists pin_boxes_of($master_name)]} { return $pin_boxes_of($master_name) }
  set master [cell_master $master_name]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set wanted [expr {[$mterm getIoType] eq "INPUT" || ($master_name eq $spare_tie_master && [$mterm getName] eq "LO")}]
    if {!$wanted || [$mterm getName] eq "CLK"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} { continue }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_boxes_of($master_name) $boxes
  return $boxes
}

proc pins_clear {master_name x y} {
  global met1_rows pin_margin row_height row_of
  set mirrored [expr {[[dict get $row_of $y] getOrient] in {MX FS}}]
  foreach box [pin_boxes $master_name] {
    lassign $box low_x low_y high_x high_y
    if {$mirrored} {
      lassign [list [expr {$row_height - $high_y}] [expr {$row_height - $low_y}]] low_y high_y
    }
    set low_x [expr {$x + $low_x - $pin_margin}]
    set high_x [expr {$x + $high_x + $pin_margin}]
    set low_y [expr {$y + $low_y - $pin_margin}]
    set high_y [expr {$y + $high_y + $pin_margin}]
    for {set column [expr {$low_x / 5000}]} {$column <= $high_x / 5000} {incr column} {
      if {![dict exists $met1_rows $y,$column]} { continue }
      foreach shape [dict get $met1_rows $y,$column] {
        lassign $shape shape_low_x shape_low_y shape_high_x shape_high_y
        if {$shape_low_x < $high_x && $shape_high_x > $low_x && $shape_low_y < $high_y && $shape_high_y > $low_y} {
          return 0
        }
      }
    }
  }
  return 1
}

# The best spot for a cell within SPREAD of a point, in FREE_RUNS, as {cost y x} or an empty
# list. A tie keeps a free site on each side. Positions in a run are tried nearest first.
proc best_spot {free_runs master_name target_x target_y spread check_pins} {
  global site row_height spare_tie_master
  set width [[cell_master $master_name] getWidth]
  set pad [expr {$master_name eq $spare_tie_master ? 1 : 0}]
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  set best_cost [expr {$spread + 1}]
  set low_y [expr {$target_y - $spread - $row_height}]
  set first [expr {[$core yMin] + max(0, ($low_y - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y <= $target_y + $spread} {incr y $row_height} {
    if {![dict exists $free_runs $y]} { continue }
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$dy >= $best_cost} { continue }
    foreach run [dict get $free_runs $y] {
      lassign $run low high
      if {$high < $target_x - $spread - $width} { continue }
      if {$low > $target_x + $spread + $width} { break }
      set low [expr {$low + $pad * $site}]
      set high [expr {$high - $pad * $site}]
      if {$high - $low < $width} { continue }
      set x [expr {$target_x - $width / 2}]
      set x [expr {$low + round(double($x - $low) / $site) * $site}]
      set nearest [expr {max($low, min($x, $high - $width))}]
      set positions [list $nearest]
      for {set k 1} {$k * $site < $best_cost} {incr k} {
        foreach candidate [list [expr {$nearest + $k * $site}] [expr {$nearest - $k * $site}]] {
          if {$candidate >= $low && $candidate + $width <= $high} { lappend positions $candidate }
        }
      }
      foreach x $positions {
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$cost >= $best_cost} { continue }
        if {$check_pins && ![pins_clear $master_name $x $y]} { continue }
        set best [list $cost $y $x]
        set best_cost $cost
        break
      }
    }
  }
  return $best
}

# Removes the span from the free runs of its row
proc take_spot {free_runs y low high} {
  set runs {}
  foreach run [dict get $free_runs $y] {
    lassign $run run_low run_high
    if {$run_high <= $low || $run_low >= $high} {
      lappend runs $run
      continue
    }
    if {$run_low < $low} { lappend runs [list $run_low $low] }
    if {$run_high > $high} { lappend runs [list $high $run_high] }
  }
  dict set free_runs $y $runs
  return $free_runs
}

# LOGIC CELLS
# Every cell but fill, taps, ties and macros, in 50 um buckets for the reach test of grid points.
set bucket [dbu 50]
set logic [dict create]
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master] || [$master getType] eq "BLOCK"} { continue }
  if {[$master getName] eq $kit(tap_cell) || [$master getName] in $tie_cells} { continue }
  set box [$inst getBBox]
  dict lappend logic "[expr {[$box xCenter] / $bucket}],[expr {[$box yCenter] / $bucket}]" \
    [list [$box xCenter] [$box yCenter]]
  incr logic_count
}
figure logic_cells $logic_count

proc logic_within {x y reach} {
  global logic bucket
  set span [expr {$reach / $bucket + 1}]
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $logic $i,$j]} { continue }
      foreach point [dict get $logic $i,$j] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { return 1 }
      }
    }
  }
  return 0
}

# GRID
# Staggered rows one pitch apart, points two pitches apart in a row and offset by a pitch in
# every other row. A point inside a
# macro's halo, or whose reach holds no logic cell, gets no cluster. The soft blockages of the
# column gaps only steered global placement, and the cells inside the gaps need spares there.
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set inset [dbu $spare_edge_inset]
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fabric zone
set zone [fabric_zone_boxes]
if {$spare_fabric_zone eq "west_of_macros"} {
  figure zone_east_um [format %.2f [um [lindex $zone 0 2]]]
} else {
  figure zone_boxes_um [zone_text $zone]
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
  }
  return 0
}

set grid {}
if {$spare_reserved} {
  foreach point $reserve_points {
    lassign $point px py origin
    if {![is_blocked $px $py] && [logic_within $px $py [dbu $spare_reach]]} {
      lappend grid [list $px $py 0 $origin]
    }
  }
} else {
  set v 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set u [expr {$v % 2}]
    for {set x [expr {[$core xMin] + $u * $pitch}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
      set px [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
      set py [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
      if {![is_blocked $px $py] && [logic_within $px $py [dbu $spare_reach]]} {
        lappend grid [list $px $py 0 "$u,$v"]
      }
      incr u 2
    }
    incr v
  }
}

figure lattice_points [llength $grid]

# CLUSTERS
# Each cluster's cells are placed nearest its grid point, the flop and the tie first. Where they
# do not all fit within the spread, the grid point moves in 5 um steps, up to the shift limit.
proc cell_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 311 "no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

proc fit_cluster {free_runs masters x y spread} {
  global spare_tie_master spare_flop_master
  set spots {}
  foreach name $masters {
    set width [[cell_master $name] getWidth]
    set pad [expr {$name eq $spare_tie_master ? 1 : 0}]
    set kind [expr {$name eq $spare_flop_master ? "strict" : "loose"}]
    set spot [best_spot [dict get $free_runs $kind] $name $x $y $spread [expr {$kind eq "loose"}]]
    if {$spot eq ""} { return {} }
    lassign $spot cost row_y cell_x
    set leaf ""
    if {$name eq $spare_flop_master} {
      set leaf [leaf_for [expr {$cell_x + $width / 2}] [expr {$row_y + $::row_height / 2}]]
      if {$leaf eq ""} { return {} }
    }
    foreach kind {loose strict} {
      dict set free_runs $kind [take_spot [dict get $free_runs $kind] $row_y [expr {$cell_x - $pad * $::site}] \
        [expr {$cell_x + $width + $pad * $::site}]]
    }
    lappend spots [list $name $row_y $cell_x $leaf]
  }
  return [list $free_runs $spots]
}

# The cluster is fitted at the first point that takes it, nearest first; returns
# {free_runs spots x y} or an empty list.
proc fit_near {free_runs masters grid_x grid_y} {
  global spread step shift_max
  for {set ring 0} {$ring * $step <= $shift_max} {incr ring} {
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set x [expr {$grid_x + $dx * $step}]
        set y [expr {$grid_y + $dy * $step}]
        if {[is_blocked $x $y]} { continue }
        set fitted [fit_cluster $free_runs $masters $x $y $spread]
        if {$fitted ne ""} {
          return [list {*}$fitted $x $y]
        }
      }
    }
  }
  return {}
}

# A spare flop takes the nearest leaf of a free-running tree that clocks flops alone and has no
# spare flop yet, within the leaf reach, so that a fix uses the flop where it stands and no leaf
# carries more than one new sink and a short wire.
set leaves [free_running_leaves]
if {[llength $leaves] == 0} {
  utl::error FLW 313 "no free-running leaf clocks flops alone"
}
set leaves_used [dict create]

proc leaf_for {x y} {
  global leaves leaves_used spare_leaf_reach
  set best ""
  set best_distance [dbu $spare_leaf_reach]
  foreach leaf $leaves {
    if {[dict exists $leaves_used [lindex $leaf 0]]} { continue }
    foreach {px py} [lindex $leaf 2] {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $distance
      }
    }
  }
  return $best
}

set spread [dbu $spare_spread]
set step [dbu 5]
set shift_max [dbu $spare_shift_max]
set clusters {}
set unfitted 0

# FLOP is 1 for a flop where one fits, 2 for a flop or no cluster.
proc add_cluster {grid_x grid_y flop origin} {
  global free clusters spare_flop_master spare_tie_master spare_gates spare_zone_gates unfitted zone
  set gates [expr {[in_zone $zone $grid_x $grid_y] ? $spare_zone_gates : $spare_gates}]
  set masters [concat [expr {$flop ? [list $spare_flop_master] : {}}] [list $spare_tie_master] $gates]
  set fitted [fit_near $free $masters $grid_x $grid_y]
  if {$fitted eq "" && $flop == 1} {
    set fitted [fit_near $free [lrange $masters 1 end] $grid_x $grid_y]
  }
  if {$fitted eq ""} {
    puts "spares: no room for a cluster near ([um $grid_x], [um $grid_y])"
    incr unfitted
    return 0
  }
  lassign $fitted free spots x y
  foreach spot $spots {
    if {[lindex $spot 3] ne ""} { dict set ::leaves_used [lindex $spot 3] 1 }
  }
  lappend clusters [list $grid_x $grid_y $x $y $spots $origin]
  return 1
}

# A flop is tried at every grid point of the fabric zone, and elsewhere at every grid point
# farther than the flop spacing from the flops placed so far. It stays only where a leaf of flops
# is near, so flops follow the registers.
proc flop_near {x y limit} {
  foreach cluster $::clusters {
    lassign $cluster - - centre_x centre_y spots
    if {[lindex $spots 0 0] ne $::spare_flop_master} { continue }
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $limit} { return 1 }
  }
  return 0
}

foreach point [lsort -integer -index 0 [lsort -integer -index 1 $grid]] {
  lassign $point grid_x grid_y - origin
  set flop [expr {[in_zone $zone $grid_x $grid_y] || ![flop_near $grid_x $grid_y [dbu $spare_flop_spacing]]}]
  add_cluster $grid_x $grid_y $flop $origin
}

# Logic cells that no cluster reaches, taking a cell's distance to its cluster's grid point as
# the spread at most
proc unreached {reach with_flop} {
  global logic clusters spread spare_flop_master
  set limit [expr {$reach - $spread}]
  set centres [dict create]
  foreach cluster $clusters {
    lassign $cluster - - x y spots
    if {$with_flop && [lindex $spots 0 0] ne $spare_flop_master} { continue }
    dict lappend centres "[expr {$x / $::bucket}],[expr {$y / $::bucket}]" [list $x $y]
  }
  set span [expr {$limit / $::bucket + 1}]
  set missed {}
  dict for {key points} $logic {
    lassign [split $key ,] bx by
    foreach point $points {
      lassign $point px py
      set found 0
      for {set i [expr {$bx - $span}]} {$i <= $bx + $span && !$found} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span && !$found} {incr j} {
          if {![dict exists $centres $i,$j]} { continue }
          foreach centre [dict get $centres $i,$j] {
            if {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py) <= $limit} {
              set found 1
              break
            }
          }
        }
      }
      if {!$found} { lappend missed $point }
    }
  }
  return $missed
}

# Where the lattice leaves a logic cell out of reach (at the core's edges and beside macros), a
# cluster is added at the first such cell, until every cell is reached.
set extra 0
while {[llength [set missed [unreached [dbu $spare_reach] 0]]] > 0} {
  lassign [lindex [lsort -integer -index 0 $missed] 0] x y
  if {![add_cluster $x $y 0 added] || [incr extra] > 200} {
    utl::error FLW 312 "[llength $missed] logic cells are out of reach, such as ([um $x], [um $y])"
  }
}
figure clusters_added_for_reach $extra

# A flop is added to the cluster nearest a logic cell that no flop reaches, or a cluster with a
# flop near the cell where no cluster in reach has room for one.
set promoted 0
while {[llength [set missed [unreached [dbu $spare_flop_reach] 1]]] > 0} {
  lassign [lindex [lsort -integer -index 0 $missed] 0] x y
  set order [lsort -real -index 0 [lmap cluster $clusters {
    list [expr {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y)}] $cluster
  }]]
  set done 0
  foreach candidate $order {
    lassign $candidate distance cluster
    if {$distance > [dbu $spare_flop_reach] - $spread} { break }
    if {[lindex $cluster 4 0 0] eq $spare_flop_master} { continue }
    lassign $cluster grid_x grid_y centre_x centre_y spots origin
    set fitted [fit_cluster $free [list $spare_flop_master] $centre_x $centre_y $spread]
    if {$fitted eq ""} { continue }
    set free [lindex $fitted 0]
    dict set leaves_used [lindex $fitted 1 0 3] 1
    set index [lsearch -exact $clusters $cluster]
    lset clusters $index [list $grid_x $grid_y $centre_x $centre_y [concat [lindex $fitted 1] $spots] $origin]
    set done 1
    break
  }
  # Otherwise a new cluster with a flop stands at a sink of a free leaf, nearest first.
  if {!$done} {
    set candidates {}
    foreach leaf $leaves {
      if {[dict exists $leaves_used [lindex $leaf 0]]} { continue }
      foreach {px py} [lindex $leaf 2] {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance <= [dbu $spare_flop_reach] - $spread - $shift_max} {
          lappend candidates [list $distance $px $py]
        }
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
      lassign $candidate - px py
      set gates [expr {[in_zone $zone $px $py] ? $spare_zone_gates : $spare_gates}]
      set fitted [fit_near $free [concat [list $spare_flop_master $spare_tie_master] $gates] $px $py]
      if {$fitted eq ""} { continue }
      lassign $fitted free spots centre_x centre_y
      dict set leaves_used [lindex $spots 0 3] 1
      lappend clusters [list $px $py $centre_x $centre_y $spots added_for_flop]
      set done 1
      break
    }
  }
  if {!$done} {
    utl::error FLW 318 "no cluster can take a flop for the logic cell at ([um $x], [um $y])"
  }
  if {[incr promoted] > 200} {
    utl::error FLW 318 "flops were added 200 times and logic cells are still out of their reach"
  }
}
figure flops_added_for_reach $promoted

# BUFFERS BESIDE WEAK DRIVERS
# A net is tapped through the nearest spare buf_4 that lies within its budget less the margin.
# For each net without one, weakest first, a buf_4 is placed at the free spot nearest its driver
# within that distance, with a tie of its own within the spread.
set buffer_points [dict create]
set buffer_width [[cell_master $spare_buffer] getWidth]

proc add_buffer_point {x y} {
  global buffer_points bucket
  dict lappend buffer_points "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y]
}

proc buffer_within {x y limit} {
  global buffer_points bucket
  set span [expr {$limit / $bucket + 1}]
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $buffer_points $i,$j]} { continue }
      foreach point [dict get $buffer_points $i,$j] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} { return 1 }
      }
    }
  }
  return 0
}

foreach cluster $clusters {
  foreach spot [lindex $cluster 4] {
    lassign $spot master row_y cell_x
    if {$master eq $spare_buffer} {
      add_buffer_point [expr {$cell_x + $buffer_width / 2}] [expr {$row_y + $row_height / 2}]
    }
  }
}

# A net whose driver cannot take a buf_4 input within the margin, or whose budget finds no free
# site for a buf_4 and its tie, is not tapped: a fix that needs its signal rebuilds the driver
# from spare gates. Such nets are listed.
set margin [dbu $spare_budget_margin]
set satellites 0
set untappable {}
foreach row [lsort -integer -index 3 $budget_rows] {
  lassign $row net x y budget
  if {$budget <= $margin} {
    lappend untappable "$net [um $budget] no_budget"
    continue
  }
  if {[buffer_within $x $y [expr {$budget - $margin}]]} { continue }
  set allowed [expr {min($budget - $margin, [dbu $spare_budget_spread])}]
  set buffer_spot [best_spot [dict get $free loose] $spare_buffer $x $y $allowed 1]
  if {$buffer_spot eq ""} {
    lappend untappable "$net [um $budget] no_buffer_room"
    continue
  }
  lassign $buffer_spot - buffer_y buffer_x
  foreach kind {loose strict} {
    dict set free $kind [take_spot [dict get $free $kind] $buffer_y $buffer_x [expr {$buffer_x + $buffer_width}]]
  }
  set centre_x [expr {$buffer_x + $buffer_width / 2}]
  set centre_y [expr {$buffer_y + $row_height / 2}]
  set fitted [fit_cluster $free [list $spare_tie_master] $centre_x $centre_y $spread]
  if {$fitted eq ""} {
    lappend untappable "$net [um $budget] no_tie_room"
    continue
  }
  lassign $fitted free tie_spots
  add_buffer_point $centre_x $centre_y
  lappend clusters [list $x $y $centre_x $centre_y [concat $tie_spots [list [list $spare_buffer $buffer_y $buffer_x ""]]] weak:$net]
  incr satellites
}
set file [open $reports/untappable.txt w]
puts $file [join $untappable "\n"]
close $file
figure untappable_nets [llength $untappable]
figure clusters_beside_weak_drivers $satellites
figure clusters_unfitted $unfitted

# Clusters are numbered from the south-west, row by row.
set clusters [lsort -integer -index 2 [lsort -integer -index 3 $clusters]]
set number 0
set clusters [lmap cluster $clusters {
  set name [format %03d $number]
  incr number
  list $name {*}$cluster
}]
figure clusters [llength $clusters]

# SUPPLY OF THE FABRIC ZONE
set zone_counts [dict create]
foreach cluster $clusters {
  if {![in_zone $zone [lindex $cluster 3] [lindex $cluster 4]]} { continue }
  foreach spot [lindex $cluster 5] {
    dict incr zone_counts [lindex $spot 0]
  }
}
set file [open $reports/zone_supply.txt w]
puts $file [format "%-10s %8s %8s" cell "1.3 fix" zone]
dict for {master used} $spare_zone_usage {
  set held [expr {[dict exists $zone_counts $master] ? [dict get $zone_counts $master] : 0}]
  puts $file [format "%-10s %8d %8d" $master $used $held]
  figure zone_$master $held
  if {$held < $spare_zone_factor * $used} {
    utl::error FLW 321 "the fabric zone holds $held spare $master, under $spare_zone_factor times the $used of the release 1.3 fix"
  }
}
if {$spare_fabric_zone ne "west_of_macros"} {
  puts $file ""
  foreach part $spare_fabric_zone box $zone {
    lassign [lmap value $box { um $value }] x_low y_low x_high y_high
    puts $file [format "fabric zone, %-24s x %8.2f to %8.2f um, y %8.2f to %8.2f um" "$part:" $x_low $x_high $y_low $y_high]
  }
}
close $file

# NEW CELLS
# Every data, scan and reset input takes the cluster's tie low, so no output toggles and each
# flop stays in reset with Q at 0. Outputs stay open. A flop's clock pin joins its free-running
# leaf, since a register with a constant clock pin is unclocked for the timer.
set leaf_names {}
foreach cluster $clusters {
  foreach spot [lindex $cluster 5] {
    if {[lindex $spot 3] ne ""} { lappend leaf_names [[lindex $spot 3] getName] }
  }
}
set leaf_names [lsort $leaf_names]
if {[llength $leaf_names] != [llength [lsort -unique $leaf_names]]} {
  utl::error FLW 319 "a leaf takes more than one spare flop"
}
leaf_latency $reports/leaf_latency_before.txt $leaf_names $main_scenes
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}

proc place_cell {inst y x} {
  global fill_rows row_of
  set row [dict get $row_of $y]
  set high [expr {$x + [[$inst getMaster] getWidth]}]
  set removed {}
  set kept {}
  foreach other [dict get $fill_rows $y] {
    set cell [$other getBBox]
    if {[$cell xMin] >= $high || [$cell xMax] <= $x} {
      lappend kept $other
      continue
    }
    lappend removed [$other getName]
    odb::dbInst_destroy $other
  }
  dict set fill_rows $y $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

set added {}
set fill_removed {}
set tie_nets {}
set leaves_taken [dict create]
set list_file [open $reports/spare_cells.tsv w]
puts $list_file [join {name cell cluster x_um y_um inputs} "\t"]
set cluster_file [open $reports/clusters.txt w]
puts $cluster_file [format "%-8s %-8s %10s %10s %10s %10s %12s %s" cluster lattice "grid x" "grid y" "centre x" "centre y" "spread (um)" "clock leaf"]
foreach cluster $clusters {
  lassign $cluster name grid_x grid_y centre_x centre_y spots origin
  set tie [odb::dbInst_create $block [cell_master $spare_tie_master] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_tie_low]
  [$tie findITerm LO] connect $low
  lappend tie_nets [$low getName]
  lappend added $tie
  set index 0
  set spread_max 0
  set leaf_name -
  foreach spot $spots {
    lassign $spot master row_y x leaf_net
    if {$master eq $spare_tie_master} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [cell_master $master] [format spare_%s_%02d_%s $name $index $master]]
      incr index
      lappend added $inst
      set inputs {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
        if {[$mterm getName] eq "CLK"} { continue }
        $iterm connect $low
        lappend inputs "[$mterm getName]=low"
      }
      if {$master eq $spare_flop_master} {
        [$inst findITerm CLK] connect $leaf_net
        set leaf_name [$leaf_net getName]
        dict lappend leaves_taken $leaf_name [$inst getName]
        lappend inputs "CLK=$leaf_name"
      }
    }
    lappend fill_removed {*}[place_cell $inst $row_y $x]
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
    set spread_max [expr {max($spread_max, $distance)}]
    if {$inst ne $tie} {
      puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $name \
        [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] [join $inputs " "]] "\t"]
    } else {
      puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $name \
        [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] "LO=spare_${name}_tie_low"] "\t"]
    }
  }
  if {$spread_max > $spread} {
    utl::error FLW 314 "cluster $name has a cell [um $spread_max] um from its grid point"
  }
  puts $cluster_file [format "%-8s %-8s %10.2f %10.2f %10.2f %10.2f %12.2f %s" $name $origin [um $grid_x] \
    [um $grid_y] [um $centre_x] [um $centre_y] [um $spread_max] $leaf_name]
}
close $list_file
close $cluster_file

# Reserved boxes that took cells of a cluster, and spare cells outside every box
if {$spare_reserved} {
  set boxes_used [dict create]
  set outside 0
  foreach inst $added {
    set box [$inst getBBox]
    set inside ""
    if {[dict exists $reserve_rows [$box yMin]]} {
      foreach reserved [dict get $reserve_rows [$box yMin]] {
        if {[$box xMin] >= [lindex $reserved 0] && [$box xMax] <= [lindex $reserved 2]} { set inside $reserved }
      }
    }
    if {$inside eq ""} {
      incr outside
    } else {
      dict set boxes_used $inside 1
    }
  }
  figure reserve_boxes_used [dict size $boxes_used]
  figure spare_cells_outside_reserve $outside
}

# Spare flops by clock and leaf
set leaf_of [dict create]
foreach leaf $leaves {
  dict set leaf_of [[lindex $leaf 0] getName] $leaf
}
set file [open $reports/flops.txt w]
puts $file [format "%-28s %-11s %-30s %6s %12s" flop clock leaf sinks "sink (um)"]
set flop_clocks [dict create]
dict for {leaf_name flops} $leaves_taken {
  lassign [dict get $leaf_of $leaf_name] net root points
  if {[leaf_is_gated $net]} {
    utl::error FLW 322 "spare flop [lindex $flops 0] is on $leaf_name, behind a clock gate"
  }
  set box [[$block findInst [lindex $flops 0]] getBBox]
  set nearest 1e30
  foreach {x y} $points {
    set nearest [expr {min($nearest, abs($x - [$box xCenter]) + abs($y - [$box yCenter]))}]
  }
  puts $file [format "%-28s %-11s %-30s %6d %12.1f" [lindex $flops 0] $root $leaf_name [expr {[llength $points] / 2}] [um $nearest]]
  dict incr flop_clocks $root
}
close $file
dict for {root count} $flop_clocks {
  figure flops_$root $count
}
connect_supplies

# WIRES OF TOUCHED NETS
# The tie nets are new, and each leaf that takes a flop is routed again whole.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} { continue }
  lappend touched $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    utl::error FLW 315 "net $name was removed"
  }
}
set expected [lsort [concat $tie_nets [dict keys $leaves_taken]]]
if {[lsort $touched] ne $expected} {
  utl::error FLW 316 "nets with changed pins are not the tie nets and the clock leaves: [lrange [lsort $touched] 0 5]"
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
set file [open $reports/clock_leaves.txt w]
dict for {leaf flops} $leaves_taken {
  puts $file "$leaf [join $flops]"
}
close $file

# FILL
filler_placement -prefix SPARE_FILL_ $filler_cells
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
if {[llength $removed] > 0 || [llength $moved] > 0} {
  utl::error FLW 317 "[llength $removed] start cells removed and [llength $moved] moved, such as [lrange [concat $removed $moved] 0 4]"
}
set fill_added [lmap inst [$block getInsts] {
  if {![string match SPARE_FILL_* [$inst getName]]} { continue }
  $inst getName
}]
set counts [dict create]
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
set file [open $reports/change.txt w]
dict for {master count} $counts {
  puts $file [format "%-32s %5d" $master $count]
}
puts $file [format "%-32s %5d" "cells added" [llength $added]]
puts $file [format "%-32s %5d" "fill removed" [llength $fill_removed]]
puts $file [format "%-32s %5d" "fill added" [llength $fill_added]]
puts $file [format "%-32s %5d" "tie nets" [llength $tie_nets]]
puts $file [format "%-32s %5d" "clock leaves" [dict size $leaves_taken]]
close $file
figure cells_added [llength $added]
figure cells_removed [llength $removed]
figure cells_moved [llength $moved]
figure fill_removed [llength $fill_removed]
figure fill_added [llength $fill_added]
figure nets_touched [llength $touched]
figure clock_leaves [dict size $leaves_taken]

# CHECKPOINT
write_db  $flow_dir/fast_spares_placed.odb
write_def $flow_dir/fast_spares_placed.def
figure run_time_s [expr {[clock seconds] - $started}]
