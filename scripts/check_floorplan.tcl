source flow/settings.tcl

# TARGETS
set target_strip             60.0
set target_gap               60.0
set target_halo              10.0
set target_signal_layers     {met1 met2 met3 met4}
set target_supply_layers     {met1 met4 met5}
set target_chain_max         1250
set target_chain_clock       {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 fabric_clk 9 fabric_clk}
set target_orient            {north R0 south MX}
set target_macros {
  T0     u_terrain_buffer/u_bank0/u_macro     1 north
  T1     u_terrain_buffer/u_bank1/u_macro     1 south
  T2     u_terrain_buffer/u_bank2/u_macro     2 north
  T3     u_terrain_buffer/u_bank3/u_macro     2 south
  H_even u_histogram/u_bank_even/u_macro      3 north
  H_odd  u_histogram/u_bank_odd/u_macro       3 south
  F0     u_transform_buffer/u_bank0/u_macro   4 north
  F1     u_transform_buffer/u_bank1/u_macro   4 south
  F2     u_transform_buffer/u_bank2/u_macro   5 north
  F3     u_transform_buffer/u_bank3/u_macro   5 south
}
set interfaces {
  ahb     {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
  terrain {tile_*}
  ramp    {ramp_*}
  echo    {echo_*}
}

# Release 3.0 fills a fixed slot, so the die is the target and utilization follows from it.
if {$grade eq "compact"} {
  set target_die             {2828.00 1414.00}   ;# um
  set die_tolerance          0.005
  set utilization_window     {59.0 62.0}   ;# cells, taps and macros over the core, in percent
  set target_pin_layers      {north met2 east met3}
  set edge_ports {
    north {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* tile_* fabric_clk fabric_rst_n scan_in?8? scan_out?8? scan_in?9? scan_out?9?}
    east  {ramp_* echo_* core_clk core_rst_n scan_en test_mode scan_in?[0-7]? scan_out?[0-7]?}
  }
  set pin_free_edges         {west south}
  set target_west_zone       1
  set logic_between_columns  {3}       ;# the fabric zone between columns 2 and 3 holds logic
  set logic_zone_min         100.0     ;# um
} else {
  set target_utilization     45.0   ;# cells, taps and macros over the core, in percent
  set utilization_tolerance  0.5
  set placed_utilization_max 50.0   ;# placement repair adds a few points before the tree
  set target_aspect          3.0
  set aspect_tolerance       0.1
  set target_pin_layer       met3
  set target_pin_layers      [list west $target_pin_layer east $target_pin_layer]
  set edge_ports {
    west {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* tile_* fabric_clk fabric_rst_n scan_en test_mode scan_in?8? scan_in?9? scan_out?8? scan_out?9?}
    east {ramp_* echo_* core_clk core_rst_n scan_in?[0-7]? scan_out?[0-7]?}
  }
  set pin_free_edges         {}
  set target_west_zone       0
  set logic_between_columns  {}
}

# RESULTS
set failures 0
set lines {}
proc verdict {name pass detail} {
  global failures lines
  if {!$pass} { incr failures }
  lappend lines [format "%-4s %-34s %s" [expr {$pass ? "pass" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failures lines
  puts ""
  foreach line $lines { puts $line }
  puts ""
  puts "floorplan check: [llength $lines] checks, $failures failed"
  exit [expr {$failures > 0}]
}

proc in_list {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SETTINGS
if {$grade eq "compact"} {
  set die_setting_ok [expr {[llength $die_size] == 2}]
  foreach size $die_size target $target_die {
    if {$size eq "" || $target eq "" || abs($size - $target) > $die_tolerance} { set die_setting_ok 0 }
  }
  verdict "setting die_size" $die_setting_ok "[join $die_size { x }] um"
  verdict "setting outer strips" [expr {$north_strip >= $target_strip && $south_strip >= $target_strip}] "north $north_strip um, south $south_strip um"
} else {
  verdict "setting core_utilization" [expr {abs(100 * $core_utilization - $target_utilization) < 1e-6}] "[expr {100 * $core_utilization}] %"
  verdict "setting core_aspect" [expr {abs($core_aspect - $target_aspect) < 1e-6}] $core_aspect
  verdict "setting outer_strip" [expr {$outer_strip >= $target_strip}] "$outer_strip um"
}
verdict "setting column_gap_min" [expr {$column_gap_min >= $target_gap}] "$column_gap_min um"
verdict "setting macro_halo" [expr {$macro_halo >= $target_halo}] "$macro_halo um"
if {$grade eq "compact"} {
  verdict "setting pin layers" [expr {$pin_layer_vertical eq [dict get $target_pin_layers north] && $pin_layer eq [dict get $target_pin_layers east]}] \
    "north $pin_layer_vertical, east $pin_layer"
} else {
  verdict "setting pin_layer" [expr {$pin_layer eq $target_pin_layer}] $pin_layer
}
lassign [split $signal_layers -] low high
verdict "setting signal_layers" [expr {$low eq [lindex $target_signal_layers 0] && $high eq [lindex $target_signal_layers end]}] $signal_layers
lassign [split $clock_layers -] low high
verdict "setting clock_layers" [expr {$low in $target_signal_layers && $high in $target_signal_layers}] $clock_layers
verdict "setting row orientations" [expr {$row_orient(north) eq [dict get $target_orient north] && $row_orient(south) eq [dict get $target_orient south]}] "north $row_orient(north), south $row_orient(south)"
set chain_setting [concat [lmap c $scan_chains_core {list $c core_clk}] [lmap c $scan_chains_fabric {list $c fabric_clk}]]
verdict "setting scan chains" [expr {[lsort -stride 2 -integer [join $chain_setting]] eq $target_chain_clock && $scan_chain_max <= $target_chain_max}] \
  "core $scan_chains_core, fabric $scan_chains_fabric, at most $scan_chain_max"

# LAYOUTS
# CHECK_DEF names another placed layout, such as a copy with a fault put in by hand.
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/3_place.def"}]
set floorplan_def $flow_dir/1_floorplan.def
foreach def [list $placed_def $floorplan_def] {
  if {![file exists $def]} {
    verdict "layout $def" 0 "missing"
    finish
  }
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $placed_def
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# The floorplan's components are summed from its DEF, over the core of the placed layout.
set area 0.0
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} { break }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      verdict "starting utilization" 0 "unknown cell $master_name in [file tail $floorplan_def]"
      finish
    }
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $file
set start_utilization [expr {100 * $area / $core_area}]
set placed_utilization [expr {100 * [block_utilization]}]
if {$grade eq "compact"} {
  lassign $utilization_window utilization_low utilization_high
  verdict "starting utilization" [expr {$start_utilization >= $utilization_low && $start_utilization <= $utilization_high}] \
    [format "%.2f %% (%s), %.1f to %.1f %%" $start_utilization [file tail $floorplan_def] $utilization_low $utilization_high]
  verdict "placed utilization" [expr {$placed_utilization <= $utilization_high && $placed_utilization >= $start_utilization - 0.01}] \
    [format "%.2f %% (%s), at most %.1f %%" $placed_utilization [file tail $placed_def] $utilization_high]
  set die_width  [um [$die dx]]
  set die_height [um [$die dy]]
  lassign $target_die target_width target_height
  verdict "die outline" [expr {abs($die_width - $target_width) <= $die_tolerance && abs($die_height - $target_height) <= $die_tolerance}] \
    [format "%.3f x %.3f um, core %.2f x %.2f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]
} else {
  verdict "starting utilization" [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% (%s)" $start_utilization [file tail $floorplan_def]]
  verdict "placed utilization" [expr {$placed_utilization <= $placed_utilization_max && $placed_utilization >= $start_utilization - 0.01}] \
    [format "%.2f %% (%s), at most %.1f %%" $placed_utilization [file tail $placed_def] $placed_utilization_max]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  verdict "core aspect" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "%.3f, core %.2f x %.2f um" $aspect [um [$core dx]] [um [$core dy]]]
}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set srams [plain_name [$inst getName]] $inst
  }
}
verdict "macro count" [expr {[dict size $srams] == [llength $target_macros] / 4}] "[dict size $srams] blocks"
set found 1
foreach {label path column row} $target_macros {
  if {![dict exists $srams $path]} {
    verdict "macro $label" 0 "$path not found"
    set found 0
    continue
  }
  set macro($label) [dict get $srams $path]
}
if {!$found} { finish }

set manufacturing_grid [[$db getTech] getManufacturingGrid]
set site_width  [[lindex [$block getRows] 0] getSite]
set row_step    [$site_width getHeight]
set site_step   [$site_width getWidth]
set channel_low  1e12
set channel_high -1e12
foreach {label path column row} $target_macros {
  set box [$macro($label) getBBox]
  if {$row eq "north"} { set channel_high [expr {min($channel_high == -1e12 ? 1e12 : $channel_high, [$box yMin])}] }
  if {$row eq "south"} { set channel_low  [expr {max($channel_low == 1e12 ? -1e12 : $channel_low, [$box yMax])}] }
}
set channel_y [expr {($channel_low + $channel_high) / 2}]
verdict "channel between rows" [expr {$channel_high > $channel_low}] [format "%.2f um" [um [expr {$channel_high - $channel_low}]]]

foreach {label path column row} $target_macros {
  set inst $macro($label)
  set box  [$inst getBBox]
  set orient [$inst getOrient]
  set problems {}
  if {$orient ne [dict get $target_orient $row]} { lappend problems "orientation $orient" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} { lappend problems "off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} { lappend problems "off the placement grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }

  # Port 0 (din0, dout0, clk0) lies on the LEF's bottom face, which must face the channel.
  set face_y {}
  foreach pin {clk0 din0[0] dout0[0] addr0[0]} {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set point [odb::Point]
        $point setX [expr {([$shape xMin] + [$shape xMax]) / 2}]
        $point setY [expr {([$shape yMin] + [$shape yMax]) / 2}]
        [$inst getTransform] apply $point
        lappend face_y [$point getY]
      }
    }
  }
  set channel_edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
  foreach y $face_y {
    if {abs($y - $channel_edge) > [dbu 2.0]} { lappend problems "port 0 faces away from the channel"; break }
  }
  if {$row eq "north"} {
    set strip [um [expr {[$core yMax] - [$box yMax]}]]
  } else {
    set strip [um [expr {[$box yMin] - [$core yMin]}]]
  }
  if {$strip < $target_strip - 1e-6} { lappend problems [format "outer strip %.2f um" $strip] }
  verdict "macro $label" [expr {[llength $problems] == 0}] \
    [format "%s %s at (%.2f, %.2f), strip %.2f um%s" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]] $strip \
       [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

# COLUMNS
for {set column 1} {$column <= 5} {incr column} {
  set members {}
  foreach {label path c row} $target_macros {
    if {$c == $column} { lappend members $label }
  }
  set x_values [lsort -unique [lmap label $members {[$macro($label) getBBox] xMin}]]
  set column_x0($column) [lindex [lsort -integer $x_values] 0]
  set column_x1($column) [tcl::mathfunc::max {*}[lmap label $members {[$macro($label) getBBox] xMax}]]
  verdict "column $column" [expr {[llength $x_values] == 1}] "[join $members { and }] at x [join [lmap x $x_values {format %.2f [um $x]}] {, }] um"
}
for {set column 2} {$column <= 5} {incr column} {
  set gap [um [expr {$column_x0($column) - $column_x1([expr {$column - 1}])}]]
  verdict "gap column [expr {$column - 1}] to $column" [expr {$gap >= $target_gap - 1e-6}] [format "%.2f um" $gap]
}

# KEEP-OUTS
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
}
set halo [dbu $target_halo]
foreach {label path column row} $target_macros {
  set box [$macro($label) getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach keepout $hard {
    if {[$keepout xMin] <= $x0 && [$keepout yMin] <= $y0 && [$keepout xMax] >= $x1 && [$keepout yMax] >= $y1} { set covered 1 }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { lappend intruders [$inst getName] }
  }
  verdict "keep-out $label" [expr {$covered && [llength $intruders] == 0}] \
    "[expr {$covered ? "blockage covers a $target_halo um halo" : "no blockage covers a $target_halo um halo"}], [llength $intruders] cells inside[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]"
}
for {set column 2} {$column <= 5} {incr column} {
  set west $column_x1([expr {$column - 1}])
  set east $column_x0($column)
  if {$column in $logic_between_columns} {
    verdict "logic zone column [expr {$column - 1}] to $column" [expr {[um [expr {$east - $west}]] >= $logic_zone_min}] \
      [format "%.2f um, at least %.1f um" [um [expr {$east - $west}]] $logic_zone_min]
    continue
  }
  if {[um [expr {$east - $west}]] > 2 * $target_gap} { continue }
  set rows_covered 0
  foreach keepout $soft {
    if {[$keepout xMin] >= $west && [$keepout xMax] <= $east && [$keepout getDX] > 0} { incr rows_covered }
  }
  verdict "soft blockage gap [expr {$column - 1}] to $column" [expr {$rows_covered >= 2}] "$rows_covered soft blockages"
}

# West edge zone
# The strip from the west core edge to the first column's halo is kept free of logic over the
# core's full height.
if {$target_west_zone} {
  set zone_end [expr {$column_x0(1) - $halo}]
  set zone ""
  foreach keepout $soft {
    if {[$keepout xMin] <= [$core xMin] && [$keepout xMax] >= $zone_end && [$keepout yMin] <= [$core yMin] && [$keepout yMax] >= [$core yMax]} {
      set zone $keepout
    }
  }
  verdict "soft blockage west edge" [expr {$zone ne ""}] \
    [expr {$zone ne "" ? [format "x %.2f to %.2f um over the core height" [um [$zone xMin]] [um [$zone xMax]]] \
                       : [format "none over the core height from x %.2f to %.2f um" [um [$core xMin]] [um $zone_end]]}]
}

# PINS
set side_problems {}
set layer_problems {}
set pins_by_side [dict create]
foreach side [dict keys $edge_ports] { dict set pins_by_side $side {} }
set pins_on_free_edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { lappend side_problems "$name has [llength $bpins] pins"; continue }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side elsewhere
  }
  set expected unlisted
  dict for {edge patterns} $edge_ports {
    if {[in_list $name $patterns]} { set expected $edge; break }
  }

  # The layer follows the edge the pin lies on, or else the edge it belongs to.
  set layer_edge [expr {[dict exists $target_pin_layers $side] ? $side : $expected}]
  set layer_name [[$box getTechLayer] getName]
  if {[dict exists $target_pin_layers $layer_edge] && $layer_name ne [dict get $target_pin_layers $layer_edge]} {
    lappend layer_problems "$name on $layer_name"
  }
  if {$side in $pin_free_edges} { lappend pins_on_free_edges "$name on $side" }
  if {$side ne $expected} { lappend side_problems "$name on $side, wanted $expected" ; continue }
  set position [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend pins_by_side $side [list $name $position]
}
set side_counts [join [lmap side [dict keys $edge_ports] {format "%d %s" [llength [dict get $pins_by_side $side]] $side}] {, }]
verdict "pin sides" [expr {[llength $side_problems] == 0}] \
  "$side_counts[expr {[llength $side_problems] ? ": [lrange $side_problems 0 4]" : ""}]"
if {[llength $pin_free_edges] > 0} {
  verdict "pin-free edges" [expr {[llength $pins_on_free_edges] == 0}] \
    "[expr {[llength $pins_on_free_edges] ? [lrange $pins_on_free_edges 0 4] : "no signal pin on [join $pin_free_edges { or }]"}]"
}
set pin_layers [lsort -unique [dict values $target_pin_layers]]
set layer_summary [expr {[llength $pin_layers] == 1 ? "all on $pin_layers" : [join [lmap {edge layer_name} $target_pin_layers {list $edge on $layer_name}] {, }]}]
verdict "pin layer" [expr {[llength $layer_problems] == 0}] \
  "[expr {[llength $layer_problems] ? [lrange $layer_problems 0 4] : $layer_summary}]"
set group_problems {}
dict for {side pins} $pins_by_side {
  set runs {}
  foreach pin [lsort -integer -index 1 $pins] {
    set interface other
    dict for {name patterns} $interfaces {
      if {[in_list [lindex $pin 0] $patterns]} { set interface $name }
    }
    if {[lindex $runs end] ne $interface} { lappend runs $interface }
  }
  foreach name [dict keys $interfaces] {
    if {[llength [lsearch -all $runs $name]] > 1} { lappend group_problems "$name split on the $side edge" }
  }
}
verdict "pin groups" [expr {[llength $group_problems] == 0}] \
  "[expr {[llength $group_problems] ? $group_problems : "each interface in one stretch of its edge"}]"

# LAYERS
# Signal wires are read from the DEF itself, so that a routed layout is judged too.
set wire_layers {}
set in_nets 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { break }
  if {$in_nets} {
    foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] { lappend wire_layers $layer_name }
  }
}
close $file
set wire_layers [lsort -unique $wire_layers]
set stray_layers [lmap layer_name $wire_layers {expr {$layer_name in [concat li1 $target_signal_layers] ? [continue] : $layer_name}}]
verdict "signal routing layers" [expr {[llength $stray_layers] == 0}] \
  "[expr {[llength $wire_layers] ? "wires on $wire_layers" : "no signal wires yet"}]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks leave short pads on the layers between; only straps and rails count.
      if {[$box isVia] || max([$box getDX], [$box getDY]) < [dbu 10.0]} { continue }
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set stray_layers [lmap layer_name $supply_layers {expr {$layer_name in $target_supply_layers ? [continue] : $layer_name}}]
verdict "supply grid layers" [expr {[llength $supply_layers] > 0 && [llength $stray_layers] == 0}] \
  "[expr {[llength $supply_layers] ? $supply_layers : "no grid"}]"

# SCAN CHAINS
# Chains are traced from each scan input through SCD pins and the buffers that repair put on the
# way, to the scan output.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc port_behind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst] || [regexp {__(clkinv|inv|bufinv)[a-z]*_[0-9]+$} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {__s?dlclkp_} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Scan inputs and ports reached from a net through buffers
proc scan_sinks {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { dict set scan_flops [$inst getName] 0 }
}
set plain_flops [llength [lmap inst [$block getInsts] {expr {[regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
verdict "flops without scan" [expr {$plain_flops == 0}] "$plain_flops plain flip-flops, [dict size $scan_flops] scan flops"

dict for {chain clock} $target_chain_clock {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict "chain $chain" 0 "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set problems {}
  set last ""
  set ended 0
  while {1} {
    lassign [scan_sinks $net] flops ports
    if {[llength $flops] == 0} {
      if {"scan_out\[$chain\]" in $ports} { set ended 1 } else { lappend problems "ends without reaching scan_out\[$chain\]" }
      break
    }
    if {[llength $flops] > 1} { lappend problems "forks into [llength $flops] scan inputs"; break }
    set flop [lindex $flops 0]
    set name [$flop getName]
    if {[dict get $scan_flops $name]} { lappend problems "passes $name twice"; break }
    dict set scan_flops $name 1
    incr length
    set clock_pin [$flop findITerm CLK]
    set flop_clock [expr {$clock_pin eq "NULL" ? "falling edge" : [port_behind [$clock_pin getNet]]}]
    if {$flop_clock ne $clock} { lappend problems "$name on '$flop_clock'" }
    set last $name
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { lappend problems "$name has no Q net"; break }
  }
  if {$length > $target_chain_max} { lappend problems "$length flops" }
  if {$last ne "" && [string match $scan_sync_pattern $last]} { lappend problems "ends on synchronizer stage $last" }
  verdict "chain $chain" [expr {$ended && [llength $problems] == 0}] \
    "$length flops on $clock[expr {[llength $problems] ? ": [lrange $problems 0 3]" : ""}]"
}
set orphans [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]
verdict "flops on chains" [expr {[llength $orphans] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $orphans]}] of [dict size $scan_flops][expr {[llength $orphans] ? ", missing [lrange $orphans 0 2]" : ""}]"

set loose_enables {}
set gates 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] && ![regexp {__sdlclkp_} [[$inst getMaster] getName]]} { continue }
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} { incr gates }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL" || [port_behind [$enable getNet]] ne $scan_enable_port} { lappend loose_enables [$inst getName] }
}
verdict "scan enables" [expr {[llength $loose_enables] == 0}] \
  "[dict size $scan_flops] flops and $gates clock gates[expr {[llength $loose_enables] ? ", [llength $loose_enables] not on $scan_enable_port, such as [lrange $loose_enables 0 2]" : " on $scan_enable_port"}]"

finish
