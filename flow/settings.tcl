# ENVIRONMENT
set flow_dir    $::env(FLOW_DIR)
set report_root $flow_dir/reports
set design      echo_synthesizer
source $::env(KIT)
set_thread_count $::env(THREADS)

# LIBRARIES
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tie_cells   {sky130_fd_sc_hd__conb_1}
set dont_use    {*probe* *lpflow* *clkbufkapwr* *clkinvkapwr*}

# SPEED GRADE AND OUTLINE
# The 81.92 MHz grade on the 3:1 outline (releases 1.x) is the default. GRADE=fast in the
# environment selects the 98.304 MHz grade of release 2.0, with its own SDCs, slack targets and
# area guard on the 1.x outline. GRADE=compact selects release 3.0, the 81.92 MHz grade in the
# 2,828 x 1,414 um slot of the second chip, with its own outline, zones and pin edges.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "base"}]
if {$grade ni {base fast compact}} {
  error "settings.tcl: GRADE is base, fast or compact, not $grade"
}
set flow_core_period [dict get {base 12.207 fast 10.172 compact 12.207} $grade]   ;# ns
set shift_sdc        [dict get {base constraints/shift.sdc fast constraints/shift_fast.sdc compact constraints/shift.sdc} $grade]

# FLOORPLAN
set core_utilization 0.45    ;# cells, taps and macros over the core
set core_aspect      3.0     ;# width over height
# The outline was fixed at RTL freeze from the standard-cell area measured then (flip-flops as
# scan flops). Later netlists keep that outline, and the floorplan stops if one outgrows it.
set frozen_cell_area  415581.1 ;# um2
set frozen_cell_slack 0.03     ;# growth allowed before the outline must be reopened
# The 98.304 MHz grade keeps that outline and has its own guard: at most 15% more standard-cell
# area, flip-flops as scan flops, than the release 1.3 synthesis measured the same way.
set fast_base_cell_area 416157.9 ;# um2, the release 1.3 synthesis at the floorplan
set fast_cell_growth    0.15
set core_side_margin 10.12   ;# die to core, west and east (22 sites)
set core_row_margin  {1 5}   ;# rows searched for the die-to-core margin north and south
set outer_strip      60.0    ;# north and south, core edge to macro
set macro_halo       10.0
set column_gap_min   60.0
set gap_mouth        20.0    ;# soft keep-out from a column gap into the channel
set sram_edge_pitch  6.9     ;# SRAM top edges stand about 0.8 um above a multiple of 6.9 um, where columns
set sram_edge_offset 0.8     ;# of these macros have routed; 2.5 and 3.6 um above overflowed
set sram_edge_tolerance 0.4
set channel_edge_max_shift 3 ;# rows the north macro row may move toward the channel
set tap_distance     14.0
set pin_layer        met3
set pin_size         {2.0 0.3}
set pin_edge_margin  30.0
set pin_group_gap    4       ;# pin pitches between interface groups
set pin_order_file   pins/pin_order.cfg
set pin_layer_vertical met2  ;# pins on the north and south edges
set pin_span         {}      ;# edge and its pin span in um, where the pins do not fill the edge
set north_strip      $outer_strip
set south_strip      $outer_strip
set die_size         {}      ;# fixed die, width and height in um, instead of one sized by utilization
set zone_density_beside_rows 0 ;# percent cap on cell density in logic zones beside the macro rows, 0 for none

# Zones west to east, widths in um as planned for a 3,940 um core; macro columns keep the SRAM width.
set zones {
  fabric   logic  200
  column1  macro  0
  gap12    gap    60
  column2  macro  0
  lanes    logic  600
  column3  macro  0
  spectrum logic  200
  column4  macro  0
  gap45    gap    80
  column5  macro  0
  east     logic  400
}

# Label, instance path, column, row. North macros stand upright and south macros are mirrored,
# so the bottom face with port 0 faces the channel.
set macros {
  T0     u_terrain_buffer/u_bank0/u_macro      column1 north
  T1     u_terrain_buffer/u_bank1/u_macro      column1 south
  T2     u_terrain_buffer/u_bank2/u_macro      column2 north
  T3     u_terrain_buffer/u_bank3/u_macro      column2 south
  H_even u_histogram/u_bank_even/u_macro       column3 north
  H_odd  u_histogram/u_bank_odd/u_macro        column3 south
  F0     u_transform_buffer/u_bank0/u_macro    column4 north
  F1     u_transform_buffer/u_bank1/u_macro    column4 south
  F2     u_transform_buffer/u_bank2/u_macro    column5 north
  F3     u_transform_buffer/u_bank3/u_macro    column5 south
}
array set row_orient {north R0 south MX}

# RELEASE 3.0 OUTLINE
# The second chip's slot fixes the die. The five columns leave about 410 um of the core's width.
# The fabric side and the control registers take a full-height zone between the terrain and
# histogram columns, below the north pins, so that the AHB-Lite and terrain traffic runs straight
# down into the channel instead of through a 60 um column gap. East pins enter level with the
# channel, so the east zone only serves the last column's side pins. The derivation and the
# trials that led here are in the plan.
if {$grade eq "compact"} {
  set die_size        {2828.0 1414.0}
  set north_strip     100.0
  set south_strip     60.0
  set pin_order_file  pins/pin_order_compact.cfg
  set pin_span        {north {925.0 1275.0} east {480.0 895.0}}
  set zones {
    west     edge   10
    column1  macro  0
    gap12    gap    60
    column2  macro  0
    fabric   logic  120
    column3  macro  0
    gap34    gap    60
    column4  macro  0
    gap45    gap    60
    column5  macro  0
    east     logic  100
  }
  # Beside the macro rows the logic zones carry the north macros' read ports and the AHB-Lite
  # traffic to the channel, and logic packed there overflowed in the trials.
  set zone_density_beside_rows 20
}

# POWER GRID
set power_net     vccd1
set ground_net    vssd1
set rail_width    0.48
set met4_width    1.6
set met4_pitch    27.6       ;# below the 40 um of rows left in a column gap, so every rail piece meets a strap
set met4_offset   13.8
set met5_width    3.2
set met5_pitch    40.8
set met5_offset   10.2
set feed_length   3.2        ;# supply pin at each met5 strap end

# PLACEMENT
set place_density [dict get {base 0.45 fast 0.45 compact 0.33} $grade]   ;# no region packs denser than the block, which leaves room for the tree and repair
# At the 98.304 MHz grade global route went a track or two over the adjusted capacity at the
# west edge of the lanes zone, where the weight tables' row codes crowd, so the placer keeps a
# site free on each side of their cells.
# In the 3.0 slot the geometry lanes, their weight units and the weight tables share the channel
# with the rest, so each of their cells keeps a site free on each side to hold the lanes to the
# density at which the 1.x lanes zone routed (see the plan's zone table).
set place_padded_units [dict get {base {} fast {u_weight_tables} compact {u_weight_tables g_lane*}} $grade]
set reset_ports   {core_rst_n fabric_rst_n}
set reset_entry_inset 20.0   ;# from the core edge, for the reset synchronizers beside their clock pin
# The 98.304 MHz grade and release 3.0 put each domain reset synchronizer and its test-mode
# bypass at the centre of the domain reset's loads (see 3_gpl.tcl)
set reset_sync_at_loads      [dict get {base 0 fast 1 compact 1} $grade]
set reset_sync_last_regexp   {^u_reset_control\.u_(core|fabric)_reset\.sync_stage\\?\[1\\?\]}
set conb_padding  1          ;# sites each side of a tie cell
set place_paths   20         ;# worst paths reported per clock
# Worst placed setup slack accepted, 5% of each period (-0.61 ns at 12.207 ns, -0.51 at 10.172)
set place_wns_target [list core_clk [format %.2f [expr {-0.05 * $flow_core_period}]] fabric_clk -0.80]

# SCAN
set scan_chains_core   {0 1 2 3 4 5 6 7}
set scan_chains_fabric {8 9}
set scan_chain_max     1250
set scan_enable_port   scan_en
set scan_sync_pattern  *sync_stage*

# CLOCK TREE
# From the tree on, every stage times sign-off's modes at the slow and the fast corner, one scene
# each, such as func_slow. Both corners take the SRAM's typical view, which the constraints derate.
# The layout mode leaves the scan enable and test mode free: both sign-off modes hold them
# constant, and repairs then shrink their buffer trees below the slew limit that sign-off still
# checks. Each mode is an SDC and whether the scan ports stay free.
set corners          {slow fast}
set corner_cells     [dict create slow $kit(lib_slow) fast $kit(lib_fast)]
set modes            [dict create func [list $::env(SDC) 0] shift [list $shift_sdc 0] \
                                  layout [list $::env(SDC) 1]]
set scenes           {}
foreach mode [dict keys $modes] {
  foreach corner $corners { lappend scenes ${mode}_$corner }
}
set main_scenes      [lsearch -all -inline $scenes func_*]
set cts_cells        {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                      sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
                      sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_max_skew     0.15
# Clock buffers in series at a root pin, by clock: the cell, the finished mean register arrival
# wanted at ss and ff (that of 1.x), the change in mean arrival from the tree stage to the
# finished layout, the delay that one buffer adds at ss and ff, and the most buffers. The figures
# come from the trial layouts of the 98.304 MHz grade (see the plan).
set clock_root_delay [dict get {
  base {}
  compact {}
  fast {core_clk {cell sky130_fd_sc_hd__clkbuf_8 target {4.227 1.586} to_finish {-0.24 -0.25} step {0.15 0.05} most 8}}
} $grade]
set sram_clock_pins  {clk0 clk1}
set macro_leaf_cell  sky130_fd_sc_hd__clkbuf_8
set macro_leaf_offset 4.0     ;# um from the macro edge to its clock pins' leaf buffers
set clock_tree_style builder  ;# or trunk, a buffered trunk to the sinks' centroid (see the plan)
set trunk_cell       sky130_fd_sc_hd__clkbuf_16
set trunk_stage_length 1000.0  ;# um of trunk wire for each stage
set setup_margin     0.05
set hold_margin      0.10
set scan_enable_max_fanout 64

# ROUTING
# The layer adjustments are set in the route stage alone, so the placer never reads them. With
# 0.45 and 0.35 on met1 and met2, single gcell edges in the lanes and at the column-gap mouths
# overflowed by a track, so both take 0.3.
set signal_layers        met1-met4
set clock_layers         met3-met4
# At the 98.304 MHz grade single gcell edges went over the adjusted capacity by a track, with
# physical tracks free: on met1 in the channel at the west edge of the last macro column, where
# met1 carries 13% of its capacity, and on met3 in the lanes zone, where the clock nets (met3 and
# met4 only) cross. Both layers take a smaller adjustment there. In the 3.0 slot single edges went
# a track over along the west faces of the north macros, where a gcell lies mostly under the macro
# and the wires from its side pins pass down to the channel, and with the spare sites held free of
# met1, at the bottom-west corners of the histogram and last north macros, on met1 as in 2.0 and
# on met4. met1, met2 and met4 carry 30%, 39% and 18% of their capacity, so all three take a
# smaller adjustment.
set global_route_adjust  [dict get {base {met1 0.3 met2 0.3 met3 0.1 met4 0.1} fast {met1 0.2 met2 0.3 met3 0.05 met4 0.1}
                                   compact {met1 0.2 met2 0.15 met3 0.1 met4 0.05}} $grade]
set route_wns_limit      [format %.2f [expr {-0.01 * $flow_core_period}]]   ;# setup at global route, 1% of the core period
set route_hold_limit     0.0
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30      ;# percent below the antenna ratios
set filler_cells         {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                          sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}
set route_iterations     64

# ECO
set signoff_corners      [dict create slow ss_100C_1v60 fast ff_n40C_1v95]   ;# names of sign-off's parasitics
set eco_setup_margin     0.05
set eco_hold_margin      0.05
set eco_antenna_rounds   3

# PROCEDURES

proc stage_begin {stage} {
  global flow_dir report_root
  file mkdir $flow_dir $report_root/$stage
  file delete $report_root/$stage/figures.txt
  return $report_root/$stage
}

proc read_libraries {} {
  global kit
  read_liberty $kit(lib_slow)
  read_liberty $kit(sram_lib)
}

# From the clock tree on, a stage loads every mode and corner as a scene of its own.
proc load_checkpoint {stage {all_scenes 0}} {
  global flow_dir kit modes corners corner_cells
  if {!$all_scenes} {
    read_libraries
    read_db $flow_dir/$stage.odb
    return
  }
  foreach corner $corners {
    read_liberty [dict get $corner_cells $corner]
  }
  read_liberty $kit(sram_lib)
  read_db $flow_dir/$stage.odb
  foreach mode [dict keys $modes] {
    set_mode $mode
  }
  foreach mode [dict keys $modes] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $corner_cells $corner] $kit(sram_lib)]
    }
  }
}

proc write_checkpoint {stage} {
  global flow_dir
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

# Any warning while the SDC is read means a line named something that is not in the netlist.
# Up to placement the scan enable and test mode stay free, so that repairs also see the shift
# paths; -functional reads the functional mode as sign-off does. -modes reads every mode into its
# own scenes, where the timer notes once per mode that commands naming no scene take the first
# (STA-1556). Read -again once the tree is built, the SDC replaces its own port delays
# (STA-9738), which is expected there.
proc check_sdc_log {log expected} {
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  foreach code $expected {
    set warnings [lsearch -all -inline -not $warnings "*$code*"]
  }
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $warnings \n]"
  }
}

proc read_constraints {args} {
  global dont_use modes
  set expected [expr {"-again" in $args ? {STA-9738} : {}}]
  if {"-modes" in $args} {
    dict for {mode setting} $modes {
      lassign $setting file_name ::scan_ports_free
      utl::teeStringBegin
      read_sdc -mode $mode $file_name
      check_sdc_log [utl::teeStringEnd] [concat $expected STA-1556]
    }
  } else {
    set ::scan_ports_free [expr {"-functional" ni $args}]
    utl::teeStringBegin
    read_sdc $::env(SDC)
    check_sdc_log [utl::teeStringEnd] $expected
  }
  set_dont_use $dont_use
  source $::kit(rc_script)
}

# The check prints nothing when every endpoint is timed and every register clocked. Once the port
# delays follow the tree, the timer also lists input ports that the netlist never reads; these are
# written to unread_inputs.txt and counted as a figure, and anything else stops the flow.
proc check_constraints {} {
  global reports
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -verbose
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set unread {}
  set other {}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} { continue }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
    } else {
      lappend other $line
    }
  }
  if {[llength $other] > 0 || ([string trim $log] ne "" && [llength $unread] == 0)} {
    utl::error FLW 2 "timing is incomplete:\n$log"
  }
  if {[info exists reports]} {
    set file [open $reports/unread_inputs.txt w]
    puts $file [join $unread \n]
    close $file
    figure unread_inputs [llength $unread]
  }
}

proc check_supply_pins {} {
  global power_net ground_net
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    utl::error FLW 4 "[llength $loose] supply pins are not on $power_net or $ground_net, such as [lrange $loose 0 9]"
  }
}

proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# Hierarchy separators in a flat netlist may be '.', '/' or escaped.
proc plain_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {[./]} $name {/} name
  return $name
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]}]
}

proc block_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} { continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# Scan twin of a flip-flop, such as sdfrtp_1 for dfrtp_1
proc scan_master_name {name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
    return ${prefix}s$base
  }
  return ""
}

# FILLERS
# A tie cell abutting some cells breaks npc.2. The legalizer keeps its padding free, so a one-site
# filler without poly goes there first, and decap and filler cells take the remaining gaps. The
# guards are FIRM: the router swapped plain fillers beside two tie cells for antenna load gates.
proc place_filler_cells {} {
  global tie_cells filler_cells
  set block [ord::get_db_block]
  set spacer [[ord::get_db] findMaster [lindex $filler_cells end]]
  set site_width [$spacer getWidth]
  set ties [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} { continue }
    set inst
  }]
  set rows [dict create]
  foreach inst $ties { dict set rows [lindex [$inst getLocation] 1] 1 }
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} { continue }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} { dict set taken [$box yMin],$x 1 }
  }
  set guards 0
  foreach inst $ties {
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      if {[dict exists $taken [$box yMin],$x]} { continue }
      set in_row 0
      foreach span [dict get $row_spans [$box yMin]] {
        if {$x >= [lindex $span 0] && $x + $site_width <= [lindex $span 1]} { set in_row 1 }
      }
      if {!$in_row} { continue }
      set guard [odb::dbInst_create $block $spacer TIE_GUARD_$guards]
      $guard setOrient [$inst getOrient]
      $guard setLocation $x [$box yMin]
      $guard setPlacementStatus FIRM
      dict set taken [$box yMin],$x 1
      incr guards
    }
  }
  filler_placement $filler_cells
  connect_supplies
  return $guards
}

# Only fillers and taps may abut a tie cell.
proc check_tie_neighbours {} {
  global tie_cells filler_cells kit
  set block [ord::get_db_block]
  set starts [dict create]
  set ends [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set starts [$box yMin],[$box xMin] $inst
    dict set ends [$box yMin],[$box xMax] $inst
  }
  set allowed [concat $filler_cells $kit(tap_cell)]
  set touching {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} { continue }
    set box [$inst getBBox]
    set left [$box yMin],[$box xMin]
    set right [$box yMin],[$box xMax]
    set neighbours {}
    if {[dict exists $ends $left]} { lappend neighbours [dict get $ends $left] }
    if {[dict exists $starts $right]} { lappend neighbours [dict get $starts $right] }
    foreach neighbour $neighbours {
      if {[[$neighbour getMaster] getName] ni $allowed} {
        lappend touching "[$inst getName] and [$neighbour getName]"
      }
    }
  }
  if {[llength $touching] > 0} {
    utl::error FLW 5 "[llength $touching] cells abut a tie cell, such as [lrange $touching 0 2]"
  }
}

proc route_in_detail {drc_report} {
  global signal_layers route_iterations
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# Extraction writes STEM_slow.spef and STEM_fast.spef and times every mode on them. The slow
# corner takes the maximum RC rules and the fast corner the minimum, as at sign-off.
proc extract_corners {stem} {
  global kit modes
  foreach {corner rules} [list slow $kit(rcx_rules_max) fast $kit(rcx_rules_min)] {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    foreach mode [dict keys $modes] {
      read_spef -corner ${mode}_$corner ${stem}_$corner.spef
    }
  }
}

# The cells' and the SRAM's layouts merged into a GDS of the DEF, by KLayout.
proc merge_gds {def_file gds_file} {
  global kit design reports
  exec $::env(PYTHON_EXE) flow/gds_merge.py --tech $kit(platform)/sky130hd.lyt \
    --lef $kit(tech_lef) --lef $kit(cell_lef) --lef $kit(sram_lef) \
    --gds $kit(platform)/gds/sky130_fd_sc_hd.gds --gds $kit(sram_gds) \
    --def $def_file --top $design --out $gds_file > $reports/gds_merge.log 2>@1
}

proc remove_filler_cells {} {
  global filler_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} { odb::dbInst_destroy $inst }
  }
}

# Stage figures go to reports/STAGE/figures.txt, one "name value" line each.
proc figure {name value} {
  global reports
  set file [open $reports/figures.txt a]
  puts $file [format "%-40s %s" $name $value]
  close $file
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_filler $master] || [$master getName] eq $::kit(tap_cell)} { continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Worst slack, total negative slack and failing endpoints for each scene, check and path group,
# as a table in FILE and, unless record is 0, as stage figures.
proc timing_figures {file_name scenes {record 1}} {
  set file [open $file_name w]
  puts $file [format "%-11s %-6s %-16s %10s %12s %8s" scene check "path group" "WNS (ns)" "TNS (ns)" failing]
  foreach scene $scenes {
    foreach {check delay} {setup max hold min} {
      foreach group [sta::path_group_names] {
        set worst [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} { continue }
        set wns [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing { set tns [expr {$tns + [get_property $path_end slack]}] }
        puts $file [format "%-11s %-6s %-16s %10.3f %12.3f %8d" $scene $check $group $wns $tns [llength $failing]]
        if {$record} {
          set key [string map {" " _} $group]
          figure "${check}_wns_${scene}_$key" [format %.3f $wns]
          figure "${check}_tns_${scene}_$key" [format %.3f $tns]
        }
      }
    }
  }
  close $file
}

proc worst_slack_of {delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Raw reset ports to the synchronizers they reach (max paths; the constraints declare no hold
# relation for them), and the recovery and removal checks of the asynchronous path group.
proc reset_checks {file_name scenes} {
  global reset_ports
  set file [open $file_name w]
  puts $file [format "%-11s %-9s %-14s %-60s %9s" scene check from endpoint "slack"]
  foreach scene $scenes {
    foreach port $reset_ports {
      foreach path_end [find_timing_paths -scenes $scene -from [get_ports $port] -path_delay max \
                          -group_path_count 4 -endpoint_path_count 1] {
        puts $file [format "%-11s %-9s %-14s %-60s %9.3f" $scene "port" $port \
          [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
      }
    }
    foreach {check delay} {recovery max removal min} {
      set worst [find_timing_paths -scenes $scene -path_group asynchronous -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst] == 0} {
        puts $file [format "%-11s %-9s %-14s %-60s %9s" $scene $check - "no path" -]
        continue
      }
      set path_end [lindex $worst 0]
      puts $file [format "%-11s %-9s %-14s %-60s %9.3f" $scene $check \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack]]
    }
  }
  close $file
}

proc timing_reports {scenes} {
  global reports
  foreach scene $scenes {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/paths_${scene}_$delay.rpt
    }
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
      > $reports/limits_$scene.rpt
  }
}

proc area_figures {} {
  figure cell_area_um2 [format %.0f [cell_area]]
  figure utilization_pct [format %.2f [expr {100 * [block_utilization]}]]
  figure instances [llength [[ord::get_db_block] getInsts]]
}

# Largest fanout behind the scan enable port, which must reach its thousands of pins through a
# buffer tree.
proc scan_enable_fanout {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set largest 0
  set nets [list [[$block findBTerm $scan_enable_port] getNet]]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return $largest
}

# Die edge that a port's pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  utl::error FLW 5 "port [$bterm getName] lies on no die edge"
}

# Point inside the core level with a port's pin, inset (dbu) from the core edge beside it
proc pin_entry {bterm inset} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  switch [pin_edge $bterm] {
    west  { return [list [expr {[$core xMin] + $inset}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
    east  { return [list [expr {[$core xMax] - $inset}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
    north { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - $inset}]] }
    south { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + $inset}]] }
  }
}
