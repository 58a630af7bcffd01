source flow/eco2_common.tcl
source flow/fast_spares_common.tcl

# SPARE CLUSTER SITES
# Every cluster of the spare stage's grid gets hard blockages over the sites of a flop, its tie
# and its gates, so that placement and fill leave them free until the spare stage removes them.
# The power grid stage adds met1 obstructions over them (spare_reserve_met1.tcl).
# Points are those of that stage: the staggered lattice less the points in a macro's halo, then a
# cluster at the westernmost place that no cluster reaches, until every site outside the
# blockages is reached. A box that would cross a blockage, another box or the core edge moves
# in 5 um steps, up to the shift limit, as a cluster does.
# A cluster point in a soft or partial blockage (a column gap, the west strip or a zone beside
# the macro rows) keeps its place without a box, since the placer keeps logic out of those or
# thin there and the spare stage finds free sites. Moving such a box out put it at a gap's mouth,
# where global routing overflowed in a trial. The buffers beside weak drivers follow the drivers
# and are not reserved.

# Sites of the cells of a cluster, flop first, then the tie with a free site on each side, then
# the gates widest first
proc reserve_cells {gates} {
  global spare_flop_master spare_tie_master reserve_site
  set sites {}
  foreach name [concat $spare_flop_master $spare_tie_master $gates] {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
      utl::error FLW 361 "no cell sky130_fd_sc_hd__$name for the spare clusters"
    }
    lappend sites [expr {[$master getWidth] / $reserve_site}]
  }
  lassign $sites flop tie
  return [concat [list $flop [expr {$tie + 2}]] [lsort -integer -decreasing [lrange $sites 2 end]]]
}

# Runs of the row at Y from X_LOW to X_HIGH that no placed cell (a tap) takes, as {low high}
proc free_runs_in {y x_low x_high} {
  global reserve_taken
  set runs {}
  set x $x_low
  set taken [expr {[dict exists $reserve_taken $y] ? [lsort -integer -index 0 [dict get $reserve_taken $y]] : {}}]
  foreach span [concat $taken [list [list $x_high $x_high]]] {
    lassign $span low high
    if {$high <= $x_low || $low > $x_high} { continue }
    if {$low > $x} { lappend runs [list $x [expr {min($low, $x_high)}]] }
    set x [expr {max($x, $high)}]
  }
  return $runs
}

# Whether the cells fit the free runs of the box's rows, each in the tightest run with room
proc cells_fit {cells x_low y_low x_high y_high} {
  global reserve_row_spans reserve_row_height reserve_site
  set runs {}
  for {set y $y_low} {$y < $y_high} {incr y $reserve_row_height} {
    set covered 0
    if {[dict exists $reserve_row_spans $y]} {
      foreach span [dict get $reserve_row_spans $y] {
        if {[lindex $span 0] <= $x_low && [lindex $span 1] >= $x_high} { set covered 1 }
      }
    }
    if {!$covered} { return 0 }
    foreach run [free_runs_in $y $x_low $x_high] {
      lappend runs [expr {([lindex $run 1] - [lindex $run 0]) / $reserve_site}]
    }
  }
  foreach width $cells {
    set best -1
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set length [lindex $runs $index]
      if {$length >= $width && ($best < 0 || $length < [lindex $runs $best])} { set best $index }
    }
    if {$best < 0} { return 0 }
    lset runs $best [expr {[lindex $runs $best] - $width}]
  }
  return 1
}

proc crosses {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$x_low < $box_x_high && $x_high > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low} { return 1 }
  }
  return 0
}

# Box of ROWS rows and the fewest sites from WIDTH up that holds CELLS, centred as near (x, y)
# as the shift allows, nearest first; {x_low y_low x_high y_high} or an empty list
proc reserve_box {x y rows width cells} {
  global reserve_blocked spare_shift_max reserve_row_height reserve_site
  set core [[ord::get_db_block] getCoreArea]
  set step [dbu 5]
  for {set ring 0} {$ring * $step <= [dbu $spare_shift_max]} {incr ring} {
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set centre_x [expr {$x + $dx * $step}]
        set centre_y [expr {$y + $dy * $step}]
        set y_low [expr {[$core yMin] + (($centre_y - [$core yMin]) / $reserve_row_height - ($rows - 1) / 2) * $reserve_row_height}]
        set y_high [expr {$y_low + $rows * $reserve_row_height}]
        if {$y_low < [$core yMin] || $y_high > [$core yMax]} { continue }
        for {set sites $width} {$sites <= $width + 8} {incr sites} {
          set x_low [expr {[$core xMin] + round(double($centre_x - $sites * $reserve_site / 2 - [$core xMin]) / $reserve_site) * $reserve_site}]
          set x_high [expr {$x_low + $sites * $reserve_site}]
          if {$x_low < [$core xMin] || $x_high > [$core xMax]} { continue }
          if {[crosses $reserve_blocked $x_low $y_low $x_high $y_high]} { continue }
          if {[cells_fit $cells $x_low $y_low $x_high $y_high]} {
            return [list $x_low $y_low $x_high $y_high]
          }
        }
      }
    }
  }
  return {}
}

# Spans of each row that no point reaches within LIMIT, less those narrower than SMALLEST
proc unreached_spans {spans_of_rows points limit smallest} {
  global reserve_row_height
  set result [dict create]
  dict for {y spans} $spans_of_rows {
    set centre [expr {$y + $reserve_row_height / 2}]
    set cuts {}
    foreach point $points {
      set left [expr {$limit - abs([lindex $point 1] - $centre)}]
      if {$left >= 0} { lappend cuts [list [expr {[lindex $point 0] - $left}] [expr {[lindex $point 0] + $left}]] }
    }
    set kept {}
    foreach span $spans {
      set pieces [list $span]
      foreach cut $cuts {
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {[lindex $cut 1] < $low || [lindex $cut 0] > $high} {
            lappend next $piece
            continue
          }
          if {[lindex $cut 0] > $low} { lappend next [list $low [lindex $cut 0]] }
          if {[lindex $cut 1] < $high} { lappend next [list [lindex $cut 1] $high] }
        }
        set pieces $next
      }
      foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] >= $smallest} { lappend kept $piece }
      }
    }
    if {[llength $kept] > 0} { dict set result $y $kept }
  }
  return $result
}

proc reaches_span {spans_of_rows x y limit} {
  global reserve_row_height
  dict for {row_y spans} $spans_of_rows {
    set left [expr {$limit - abs($row_y + $reserve_row_height / 2 - $y)}]
    if {$left < 0} { continue }
    foreach span $spans {
      if {[lindex $span 0] <= $x + $left && [lindex $span 1] >= $x - $left} { return 1 }
    }
  }
  return 0
}

# The box for a cluster at (x, y), sized for the zone's double mix where the point or the box's
# centre is in the fabric zone, as {kind box}; the box is empty where none fits
proc reserve_at {x y zone footprint} {
  set kind [expr {[in_zone $zone $x $y] ? "zone" : "mix"}]
  set box [reserve_box $x $y {*}[lrange [dict get $footprint $kind] 0 2]]
  if {$box ne "" && $kind eq "mix"} {
    lassign $box x_low y_low x_high y_high
    if {[in_zone $zone [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]} {
      set kind zone
      set box [reserve_box $x $y {*}[lrange [dict get $footprint $kind] 0 2]]
    }
  }
  return [list $kind $box]
}

proc reserve_spare_sites {file_name} {
  global spare_pitch spare_edge_inset spare_spread spare_reach spare_shift_max spare_flop_master spare_tie_master \
    spare_gates spare_zone_gates \
    spare_reserve_rows spare_zone_rows spare_reserve_slack \
    reserve_row_spans reserve_taken reserve_blocked reserve_row_height reserve_site
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reserve_site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reserve_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Rows, the cells already placed in them (taps), and the blockages
  set reserve_row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend reserve_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set reserve_taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "BLOCK"} { continue }
    set box [$inst getBBox]
    dict lappend reserve_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set hard {}
  set soft {}
  set partial {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "soft" : ([$blockage getMaxDensity] > 0 ? "partial" : "hard")}]
    lappend $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Placeable spans: rows outside the hard and soft blockages
  set reserve_blocked [concat $hard $soft]
  set open [dict create]
  dict for {y spans} $reserve_row_spans {
    set kept {}
    foreach span $spans {
      set pieces [list $span]
      foreach box $reserve_blocked {
        lassign $box x_low y_low x_high y_high
        if {$y + $reserve_row_height <= $y_low || $y >= $y_high} { continue }
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {$x_high <= $low || $x_low >= $high} {
            lappend next $piece
            continue
          }
          if {$x_low > $low} { lappend next [list $low $x_low] }
          if {$x_high < $high} { lappend next [list $x_high $high] }
        }
        set pieces $next
      }
      lappend kept {*}$pieces
    }
    if {[llength $kept] > 0} { dict set open $y $kept }
  }
  lappend reserve_blocked {*}$partial

  # Footprints
  set zone [fabric_zone_boxes]
  set footprint [dict create]
  foreach {kind gates rows} [list mix $spare_gates $spare_reserve_rows zone $spare_zone_gates $spare_zone_rows] {
    set cells [reserve_cells $gates]
    set total [tcl::mathop::+ {*}$cells]
    set width [expr {max([lindex $cells 0] + 1, int(ceil((1 + $spare_reserve_slack) * $total / $rows)))}]
    dict set footprint $kind [list $rows $width $cells [expr {[llength $gates] + 2}]]
  }
  set smallest [expr {[lindex [dict get $footprint mix] 2 end] * $reserve_site}]

  # LATTICE
  # As in the spare stage: rows one pitch apart, points two pitches apart and offset by a pitch
  # in every other row, held the edge inset inside the core. A point whose reach holds no
  # placeable site gets no cluster.
  set pitch [dbu $spare_pitch]
  set inset [dbu $spare_edge_inset]
  set lattice {}
  set v 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set u [expr {$v % 2}]
    for {set x [expr {[$core xMin] + $u * $pitch}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
      set px [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
      set py [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
      lappend lattice [list $px $py "$u,$v"]
      incr u 2
    }
    incr v
  }

  set points {}
  set covering {}
  set counts [dict create halo 0 empty 0 sparse 0 no_room 0 reserved 0]
  foreach point $lattice {
    lassign $point px py origin
    set in_hard 0
    foreach box $hard {
      lassign $box x_low y_low x_high y_high
      if {$px >= $x_low && $px <= $x_high && $py >= $y_low && $py <= $y_high} { set in_hard 1 }
    }
    if {$in_hard} {
      dict incr counts halo
      continue
    }
    if {![reaches_span $open $px $py [dbu $spare_reach]]} {
      lappend points [list $px $py $origin [expr {[in_zone $zone $px $py] ? "zone" : "mix"}] empty {}]
      dict incr counts empty
      continue
    }
    if {[crosses [concat $soft $partial] $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
      lappend points [list $px $py $origin [expr {[in_zone $zone $px $py] ? "zone" : "mix"}] sparse {}]
      lappend covering [list $px $py]
      dict incr counts sparse
      continue
    }
    lassign [reserve_at $px $py $zone $footprint] kind box
    if {$box eq ""} {
      lappend points [list $px $py $origin $kind no_room {}]
      lappend covering [list $px $py]
      dict incr counts no_room
      continue
    }
    lappend reserve_blocked $box
    lassign $box x_low y_low x_high y_high
    set centre [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    lappend points [list {*}$centre $origin $kind reserved $box]
    lappend covering $centre
    dict incr counts reserved
  }

  # CLUSTERS FOR THE REACH
  # The westernmost place that no cluster reaches within the reach less the spread takes a
  # cluster, until every placeable span is reached. Spans narrower than the narrowest gate of
  # the mix hold no cell.
  set limit [dbu [expr {$spare_reach - $spare_spread}]]
  set missed [unreached_spans $open $covering $limit $smallest]
  set added 0
  while {[dict size $missed] > 0} {
    set first {}
    dict for {y spans} $missed {
      foreach span $spans {
        if {$first eq "" || [lindex $span 0] < [lindex $first 0]} {
          set first [list [lindex $span 0] [expr {$y + $reserve_row_height / 2}]]
        }
      }
    }
    lassign $first px py
    if {[crosses $partial $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
      set kind [expr {[in_zone $zone $px $py] ? "zone" : "mix"}]
      set box {}
    } else {
      lassign [reserve_at $px $py $zone $footprint] kind box
    }
    if {$box eq ""} {
      set state [expr {[crosses $partial $px $py [expr {$px + 1}] [expr {$py + 1}]] ? "sparse" : "no_room"}]
      lappend points [list $px $py added $kind $state {}]
      set centre [list $px $py]
      dict incr counts $state
    } else {
      lappend reserve_blocked $box
      lassign $box x_low y_low x_high y_high
      set centre [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
      lappend points [list {*}$centre added $kind reserved $box]
      dict incr counts reserved
    }
    set missed [unreached_spans $missed [list $centre] $limit $smallest]
    if {[incr added] > 500} {
      utl::error FLW 360 "500 clusters were added for the reach and [dict size $missed] rows are still out of it"
    }
  }

  # BLOCKAGES
  # A fixed cell under a placement blockage fails the placement check, so each box is held by a
  # blockage for every run of its rows between the taps.
  set boxes 0
  set cells_reserved 0
  set sites_reserved 0
  set zone_boxes 0
  set pieces_of [dict create]
  foreach point $points {
    lassign $point - - - kind state box
    if {$state ne "reserved"} { continue }
    lassign $box x_low y_low x_high y_high
    set pieces 0
    for {set y $y_low} {$y < $y_high} {incr y $reserve_row_height} {
      foreach run [free_runs_in $y $x_low $x_high] {
        odb::dbBlockage_create $block [lindex $run 0] $y [lindex $run 1] [expr {$y + $reserve_row_height}]
        incr sites_reserved [expr {([lindex $run 1] - [lindex $run 0]) / $reserve_site}]
        incr pieces
      }
    }
    dict set pieces_of $box $pieces
    incr boxes
    incr cells_reserved [lindex [dict get $footprint $kind] 3]
    if {$kind eq "zone"} { incr zone_boxes }
  }

  # REPORT
  set file [open $file_name w]
  puts $file "Spare cluster sites reserved at the floorplan"
  puts $file ""
  puts $file [format "%-20s %s" setting value]
  puts $file [format "%-20s %.3f" pitch_um $spare_pitch]
  puts $file [format "%-20s %.3f" edge_inset_um $spare_edge_inset]
  puts $file [format "%-20s %.3f" spread_um $spare_spread]
  puts $file [format "%-20s %.3f" reach_um $spare_reach]
  puts $file [format "%-20s %.3f" shift_um $spare_shift_max]
  puts $file [format "%-20s %s" cluster [join [concat $spare_flop_master $spare_tie_master $spare_gates]]]
  puts $file [format "%-20s %s" zone_cluster [join [concat $spare_flop_master $spare_tie_master $spare_zone_gates]]]
  puts $file [format "%-20s %s" fabric_zone_um [zone_text $zone]]
  foreach kind {mix zone} {
    lassign [dict get $footprint $kind] rows width cells count
    puts $file [format "%-20s %d rows of %d sites, %d cells in %d sites" ${kind}_box $rows $width $count [tcl::mathop::+ {*}$cells]]
  }
  puts $file ""
  puts $file [format "%-44s %8s" summary count]
  puts $file [format "%-44s %8d" "lattice points" [llength $lattice]]
  foreach {key text} {halo "  in a macro or its halo" empty "  with no placeable site within reach"} {
    puts $file [format "%-44s %8d" $text [dict get $counts $key]]
  }
  puts $file [format "%-44s %8d" "clusters added for the reach" $added]
  puts $file [format "%-44s %8d" "clusters in a soft or partial blockage" [dict get $counts sparse]]
  puts $file [format "%-44s %8d" "clusters without room for a box" [dict get $counts no_room]]
  puts $file [format "%-44s %8d" "boxes reserved" $boxes]
  puts $file [format "%-44s %8d" "  in the fabric zone" $zone_boxes]
  puts $file [format "%-44s %8d" "cells they hold" $cells_reserved]
  puts $file [format "%-44s %8d" "sites they hold" $sites_reserved]
  puts $file [format "%-44s %8d" "blockages holding them" [tcl::mathop::+ 0 {*}[dict values $pieces_of]]]
  puts $file ""
  puts $file [format "%-6s %-8s %-5s %-9s %10s %10s %10s %10s %10s %10s %7s" point origin zone state x_um y_um \
    box_x_low box_y_low box_x_high box_y_high pieces]
  set number 0
  foreach point $points {
    lassign $point px py origin kind state box
    set corners [expr {$state eq "reserved" ? [lmap value $box { format %.3f [um $value] }] : {- - - -}}]
    set pieces [expr {$state eq "reserved" ? [dict get $pieces_of $box] : "-"}]
    puts $file [format "%-6s %-8s %-5s %-9s %10.3f %10.3f %10s %10s %10s %10s %7s" [format %03d $number] $origin \
      [expr {$kind eq "zone" ? "yes" : "no"}] $state [um $px] [um $py] {*}$corners $pieces]
    incr number
  }
  close $file

  figure spare_reserve_boxes $boxes
  figure spare_reserve_zone_boxes $zone_boxes
  figure spare_reserve_cells $cells_reserved
  figure spare_reserve_sites $sites_reserved
  figure spare_reserve_added_for_reach $added
}

reserve_spare_sites $reports/spare_reserve.txt
