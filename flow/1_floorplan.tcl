source flow/settings.tcl
set reports [stage_begin 1_floorplan]

# DESIGN
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# MACROS BY NAME
set srams {}
set labels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set srams [plain_name [$inst getName]] $inst
  }
}
foreach {label path column row} $macros {
  if {![dict exists $srams $path]} {
    utl::error FLW 11 "no $sram_master instance $path for $label"
  }
  set macro_inst($label) [dict get $srams $path]
  set column_macro($column,$row) $label
  lappend labels $label
}
set macro_count [expr {[llength $macros] / 4}]
if {[dict size $srams] != $macro_count} {
  utl::error FLW 12 "the netlist has [dict size $srams] instances of $sram_master and the floorplan places $macro_count"
}

# AREA
# Flip-flops are counted as their scan twins, which replace them later in this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $kit(site)]] ne "NULL"} { break }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  [$db findMaster $kit(tap_cell)]
set tap_area    [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set sram        [$db findMaster $sram_master]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set keepout_area [expr {$macro_count * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]

# Each row holds a tap every two tap distances, in alternate phase, except beside the macros.
set tap_density [expr {$tap_area / ($row_height * 2 * $tap_distance)}]
if {$grade eq "fast"} {
  # The 98.304 MHz grade's own guard on the same outline
  set cell_area_limit [expr {$fast_base_cell_area * (1 + $fast_cell_growth)}]
  if {$cell_area > $cell_area_limit} {
    utl::error FLW 21 [format "cell area %.1f um2 exceeds the speed grade's budget of %.1f um2" $cell_area $cell_area_limit]
  }
} elseif {$grade eq "compact"} {
  # Release 3.0 lays out the release 1.3 synthesis in a fixed slot
  set cell_area_limit [expr {$fast_base_cell_area * (1 + $frozen_cell_slack)}]
  if {$cell_area > $cell_area_limit} {
    utl::error FLW 24 [format "cell area %.1f um2 exceeds the slot's budget of %.1f um2" $cell_area $cell_area_limit]
  }
} elseif {$cell_area > $frozen_cell_area * (1 + $frozen_cell_slack)} {
  utl::error FLW 20 [format "cell area %.1f um2 outgrows the frozen outline's %.1f um2" $cell_area $frozen_cell_area]
}
if {[llength $die_size] == 0} {
  set core_area [expr {($frozen_cell_area + $macro_area - $tap_density * $keepout_area) / ($core_utilization - $tap_density)}]
  set rows_target [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
} else {
  lassign $die_size die_width die_height
  set sites [expr {int(floor(($die_width - 2 * $core_side_margin) / $site_width + 1e-6))}]
  set rows_target [expr {int(floor(($die_height - 2 * [lindex $core_row_margin 0] * $row_height) / $row_height + 1e-6))}]
}

# OUTLINE AND MACRO ROWS
# Rows, die margin and macro rows are chosen together: each macro row lies on the row grid at
# least one outer strip from the core edge, and every SRAM top edge stands close above a multiple
# of the edge pitch. Candidates are ranked by strip width, then by departure from the aspect ratio.
proc edge_error {y} {
  global sram_edge_pitch sram_edge_offset
  set r [expr {fmod($y - $sram_edge_offset + 1000 * $sram_edge_pitch, $sram_edge_pitch)}]
  return [expr {min($r, $sram_edge_pitch - $r)}]
}

set south_rows [expr {int(ceil($south_strip / $row_height - 1e-6))}]
set north_rows [expr {int(ceil(($north_strip + $sram_height) / $row_height - 1e-6))}]
set candidates {}
lassign $core_row_margin margin_low margin_high
for {set m $margin_low} {$m <= $margin_high} {incr m} {
  set core_y [expr {$m * $row_height}]
  for {set rows [expr {$rows_target - 5}]} {$rows <= $rows_target + 5} {incr rows} {
    # A fixed die keeps the north margin within the same rows as the south one.
    if {[llength $die_size] > 0} {
      set north_margin [expr {$die_height - $core_y - $rows * $row_height}]
      if {$north_margin < $margin_low * $row_height - 1e-6 || $north_margin > $margin_high * $row_height + 1e-6} { continue }
    }
    for {set south $south_rows} {$south < $south_rows + 4} {incr south} {
      for {set north $north_rows} {$north < $north_rows + 4} {incr north} {
        set top_south [expr {$core_y + $south * $row_height + $sram_height}]
        set top_north [expr {$core_y + ($rows - $north) * $row_height + $sram_height}]
        set error [expr {max([edge_error $top_south], [edge_error $top_north])}]
        if {$error <= $sram_edge_tolerance} {
          lappend candidates [list [expr {$south + $north}] [expr {abs($rows - $rows_target)}] $error $m $rows $south $north]
        }
      }
    }
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 13 "no core height puts the SRAM top edges within $sram_edge_tolerance um of the edge grid"
}
set candidates [lsort -real -index 2 $candidates]
set candidates [lsort -integer -index 1 $candidates]
set candidates [lsort -integer -index 0 $candidates]
lassign [lindex $candidates 0] - - edge_miss margin_rows rows south_rows north_rows

# CHANNEL EDGES
# The mirrored south row faces the channel with its top edge, which the search above put on the
# edge grid. The upright north row faces it with its bottom edge, which then stood 3.7 um above a
# grid line, and global routing overflowed along it at the column gaps. The north row moves
# toward the channel by whole rows until that edge is on the grid too; its outer strip only widens.
set core_top [expr {$margin_rows * $row_height + $rows * $row_height}]
set shift 0
while {[edge_error [expr {$core_top - ($north_rows + $shift) * $row_height}]] > $sram_edge_tolerance} {
  if {[incr shift] > $channel_edge_max_shift} {
    utl::error FLW 19 "no north row within $channel_edge_max_shift rows puts its channel edge on the edge grid"
  }
}
incr north_rows $shift
set channel_edge_miss [edge_error [expr {$core_top - $north_rows * $row_height}]]

set core_y0 [expr {$margin_rows * $row_height}]
set core_x0 $core_side_margin
set core_height [expr {$rows * $row_height}]
if {[llength $die_size] == 0} {
  set sites [expr {round($core_area / $core_height / $site_width)}]
}
set core_width [expr {$sites * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
if {[llength $die_size] == 0} {
  set die_x1 [expr {$core_x1 + $core_side_margin}]
  set die_y1 [expr {$core_y1 + $core_y0}]
} else {
  lassign $die_size die_x1 die_y1
  set core_area [expr {$core_width * $core_height}]
}

initialize_floorplan -site $kit(site) \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit(tracks)

# MACRO COLUMNS
set planned_logic 0.0
set fixed_width 0.0
foreach {zone kind width} $zones {
  switch $kind {
    macro { set fixed_width [expr {$fixed_width + $sram_width}] }
    gap   { set fixed_width [expr {$fixed_width + max($column_gap_min, $width)}] }
    edge  { set fixed_width [expr {$fixed_width + $width}] }
    logic { set planned_logic [expr {$planned_logic + $width}] }
  }
}
set logic_scale [expr {($core_width - $fixed_width) / $planned_logic}]
if {$logic_scale <= 0} {
  utl::error FLW 14 "a core [format %.1f $core_width] um wide leaves no room for the logic zones"
}
set x $core_x0
foreach {zone kind width} $zones {
  switch $kind {
    macro { set zone_width $sram_width }
    gap   { set zone_width [expr {max($column_gap_min, $width)}] }
    edge  { set zone_width $width }
    logic { set zone_width [expr {$width * $logic_scale}] }
  }
  set zone_x0($zone) $x
  set x [expr {$x + $zone_width}]
  set zone_x1($zone) $x
}

# Columns go on the site grid, rounded away from the gap before them.
set previous_x1 ""
set previous_kind ""
foreach {zone kind width} $zones {
  if {$kind eq "macro"} {
    set x [expr {$core_x0 + ceil(($zone_x0($zone) - $core_x0) / $site_width - 1e-6) * $site_width}]
    if {$previous_kind eq "gap"} {
      set x [expr {max($x, $core_x0 + ceil(($previous_x1 + $column_gap_min - $core_x0) / $site_width - 1e-6) * $site_width)}]
    }
    set column_x($zone) $x
    set previous_x1 [expr {$x + $sram_width}]
  }
  set previous_kind $kind
}

set row_y(south) [expr {$core_y0 + $south_rows * $row_height}]
set row_y(north) [expr {$core_y1 - $north_rows * $row_height}]
foreach {label path column row} $macros {
  set macro_x $column_x($column)
  place_macro -macro_name [$macro_inst($label) getName] -location [list $macro_x $row_y($row)] \
    -orientation $row_orient($row) -exact
  $macro_inst($label) setPlacementStatus FIRM
}

# MACRO LEGALITY
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
foreach label $labels {
  set box [$macro_inst($label) getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 15 "$label lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 16 "$label is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    utl::error FLW 17 "$label is off the placement grid"
  }
  foreach other $labels {
    if {$other eq $label} { continue }
    set near [$macro_inst($other) getBBox]
    set spacing [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$spacing < [dbu [expr {2 * $macro_halo}]]} {
      utl::error FLW 18 "$label and $other are [format %.2f [um $spacing]] um apart"
    }
  }
}

# KEEP-OUTS
# A hard blockage covers each macro and its halo. Soft blockages keep the global placer out of the
# column gaps, and a little way into the channel beyond their mouths, where the side-face pins of
# both neighbours are reached; logic packed there overflowed in global routing. Repair buffers
# may still go there.
set halo [dbu $macro_halo]
foreach label $labels {
  set box [$macro_inst($label) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
# An edge zone is a routing strip between the core edge and a column's side pins, kept free of
# logic over its whole height.
foreach {zone kind width} $zones {
  if {$kind ne "edge"} { continue }
  set x0 [expr {max([dbu $zone_x0($zone)], [$core xMin])}]
  set x1 [expr {min([dbu $zone_x1($zone)], [$core xMax])}]
  set soft [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
  $soft setSoft
}
if {$zone_density_beside_rows > 0} {
  foreach {zone kind width} $zones {
    if {$kind ne "logic"} { continue }
    foreach row {north south} {
      create_blockage -region [list $zone_x0($zone) [expr {$row_y($row) - $macro_halo}] \
        $zone_x1($zone) [expr {$row_y($row) + $sram_height + $macro_halo}]] -max_density $zone_density_beside_rows
    }
  }
}
set zone_names [lmap {zone kind width} $zones {set zone}]
foreach {zone kind width} $zones {
  if {$kind ne "gap"} { continue }
  set index [lsearch $zone_names $zone]
  foreach row {north south} {
    set west [$macro_inst($column_macro([lindex $zone_names $index-1],$row)) getBBox]
    set east [$macro_inst($column_macro([lindex $zone_names $index+1],$row)) getBBox]
    set mouth [dbu $gap_mouth]
    set y0 [expr {$row eq "north" ? [$west yMin] - $mouth : [$west yMin]}]
    set y1 [expr {$row eq "south" ? [$west yMax] + $mouth : [$west yMax]}]
    set soft [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] $y0 [expr {[$east xMin] - $halo}] $y1]
    $soft setSoft
  }
}

# PINS
set order {}
set edge ""
set group ""
set line_number 0
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  incr line_number
  regsub {#.*} $line {} line
  set line [string trim $line]
  if {$line eq ""} { continue }
  if {[regexp {^\[(west|east|north|south)\]$} $line -> edge]} { continue }
  if {$edge eq "" || ![regexp {^(\w+):\s+(.+)$} $line -> name ports]} {
    utl::error FLW 20 "$pin_order_file:$line_number cannot be read"
  }
  if {$name ne $group || [lindex $order end 0] ne $edge} {
    lappend order [list $edge $name {}]
    set group $name
  }
  foreach word $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      set expanded {}
      for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend expanded "$bus\[$bit\]" }
    } else {
      set expanded [list $word]
    }
    lset order end 2 [concat [lindex $order end 2] $expanded]
  }
}
close $file

set placed {}
foreach entry $order {
  foreach port [lindex $entry 2] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 21 "$pin_order_file names $port, which is not a port"
    }
    if {[dict exists $placed $port]} {
      utl::error FLW 22 "$pin_order_file names $port twice"
    }
    dict set placed $port [lindex $entry 0]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 23 "port [$bterm getName] is missing from $pin_order_file"
  }
}

# Placement along each edge
# West and east pins run north to south on the horizontal pin layer, north and south pins west to
# east on the vertical one, over the edge less its margins or over the span set for the edge.
set die [$block getDieArea]
lassign [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridPatternY 0] track_origin track_count track_step
foreach side {west east north south} {
  set groups [lsearch -all -inline -index 0 $order $side]
  if {[llength $groups] == 0} { continue }
  set pin_count 0
  foreach entry $groups { incr pin_count [llength [lindex $entry 2]] }
  if {$side in {west east}} {
    set top    [expr {[um [$die yMax]] - $pin_edge_margin}]
    set bottom [expr {[um [$die yMin]] + $pin_edge_margin}]
    if {[dict exists $pin_span $side]} { lassign [dict get $pin_span $side] bottom top }
    set pitch  [expr {($top - $bottom) / ($pin_count - [llength $groups] + $pin_group_gap * ([llength $groups] - 1))}]
    set pin_x  [expr {$side eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
    set y $top
    foreach entry $groups {
      foreach port [lindex $entry 2] {
        set track [expr {round(([dbu $y] - $track_origin) / double($track_step))}]
        place_pin -pin_name $port -layer $pin_layer -location [list $pin_x [um [expr {$track_origin + $track * $track_step}]]] \
          -pin_size $pin_size -force_to_die_boundary
        set y [expr {$y - $pitch}]
      }
      set y [expr {$y - ($pin_group_gap - 1) * $pitch}]
    }
  } else {
    lassign [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridPatternX 0] column_origin column_count column_step
    set west_end [expr {[um [$die xMin]] + $pin_edge_margin}]
    set east_end [expr {[um [$die xMax]] - $pin_edge_margin}]
    if {[dict exists $pin_span $side]} { lassign [dict get $pin_span $side] west_end east_end }
    set pitch [expr {($east_end - $west_end) / ($pin_count - [llength $groups] + $pin_group_gap * ([llength $groups] - 1))}]
    set pin_y [expr {$side eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
    set x $west_end
    foreach entry $groups {
      foreach port [lindex $entry 2] {
        set track [expr {round(([dbu $x] - $column_origin) / double($column_step))}]
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list [um [expr {$column_origin + $track * $column_step}]] $pin_y] \
          -pin_size [lreverse $pin_size] -force_to_die_boundary
        set x [expr {$x + $pitch}]
      }
      set x [expr {$x + ($pin_group_gap - 1) * $pitch}]
    }
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit(tap_cell) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SPARE CLUSTER SITES
# At the slot's utilization the sites that only fill holds after routing are too few and in the
# wrong places for the spare clusters, so release 3.0 reserves them here.
if {$grade eq "compact"} {
  source flow/spare_reserve.tcl
}

# SCAN FLOPS
source flow/scan_insert.tcl

# SUPPLIES
connect_supplies
check_supply_pins

# SIZES
set utilization [block_utilization]
set file [open $reports/floorplan.txt w]
puts $file "Floorplan of $design"
puts $file ""
puts $file [format "%-44s %12.1f um2" "standard cells at RTL freeze, scan flops" $frozen_cell_area]
puts $file [format "%-44s %12.1f um2" "standard cells now, flip-flops as scan flops" $cell_area]
if {$grade eq "fast"} {
  puts $file [format "%-44s %12.1f um2" "speed grade's budget, release 1.3 + [expr {round(100 * $fast_cell_growth)}]%" $cell_area_limit]
}
puts $file [format "%-44s %12.1f um2" "macros ($macro_count x $sram_master)" $macro_area]
puts $file [format "%-44s %12.1f um2" "taps, estimated" [expr {$tap_density * ($core_area - $keepout_area)}]]
if {[llength $die_size] == 0} {
  puts $file [format "%-44s %12.1f um2" "core for [expr {100 * $core_utilization}]% utilization" $core_area]
}
puts $file ""
if {[llength $die_size] > 0} {
  puts $file [format "%-44s %12.1f um2" "core of the fixed die" $core_area]
  puts $file [format "%-44s %12.1f um2" "slot's budget, release 1.3 + [expr {round(100 * $frozen_cell_slack)}]%" $cell_area_limit]
}
puts $file [format "%-44s %12.2f x %.2f um" "core" $core_width $core_height]
puts $file [format "%-44s %12.2f x %.2f um" "die" [um [$die dx]] [um [$die dy]]]
puts $file [format "%-44s %12d rows of %d sites" "rows" $rows $sites]
puts $file [format "%-44s %12.3f" "core aspect, width over height" [expr {$core_width / $core_height}]]
puts $file [format "%-44s %12.2f um" "north strip, core edge to macros" [expr {$core_y1 - $row_y(north) - $sram_height}]]
puts $file [format "%-44s %12.2f um" "south strip, core edge to macros" [expr {$row_y(south) - $core_y0}]]
puts $file [format "%-44s %12.2f um" "channel between macro rows" [expr {$row_y(north) - $row_y(south) - $sram_height}]]
puts $file "Macro edges off the $sram_edge_pitch um grid line + $sram_edge_offset um"
puts $file [format "%-44s %12.3f um" "  south row, top edge facing the channel" [edge_error [expr {$row_y(south) + $sram_height}]]]
puts $file [format "%-44s %12.3f um" "  north row, bottom edge facing the channel" $channel_edge_miss]
puts $file [format "%-44s %12.3f um" "  north row, top edge facing the outer strip" [edge_error [expr {$row_y(north) + $sram_height}]]]
puts $file [format "%-44s %12d rows" "north row moved toward the channel" $shift]
puts $file [format "%-44s %12.3f" "logic zone scale" $logic_scale]
puts $file ""
puts $file [format "%-10s %-40s %-6s %10s %10s" macro instance orient x y]
foreach label $labels {
  set inst $macro_inst($label)
  puts $file [format "%-10s %-40s %-6s %10.2f %10.2f" $label [$inst getName] [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}
puts $file ""
puts $file [format "%-10s %10s %10s" zone x0 x1]
foreach {zone kind width} $zones {
  puts $file [format "%-10s %10.2f %10.2f" $zone $zone_x0($zone) $zone_x1($zone)]
}
puts $file ""
puts $file [format "%-44s %12.2f %%" "utilization with taps and macros" [expr {100 * $utilization}]]
close $file

write_checkpoint 1_floorplan
