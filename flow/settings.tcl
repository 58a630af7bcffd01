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

# FLOORPLAN
set core_utilization 0.45    ;# cells, taps and macros over the core
set core_aspect      3.0     ;# width over height
set core_side_margin 10.12   ;# die to core, west and east (22 sites)
set core_row_margin  {1 5}   ;# rows searched for the die-to-core margin north and south
set outer_strip      60.0    ;# north and south, core edge to macro
set macro_halo       10.0
set column_gap_min   60.0
set sram_edge_pitch  6.9     ;# SRAM top edges stand about 0.8 um above a multiple of 6.9 um, where columns
set sram_edge_offset 0.8     ;# of these macros have routed; 2.5 and 3.6 um above overflowed
set sram_edge_tolerance 0.4
set tap_distance     14.0
set pin_layer        met3
set pin_size         {2.0 0.3}
set pin_edge_margin  30.0
set pin_group_gap    4       ;# pin pitches between interface groups
set pin_order_file   pins/pin_order.cfg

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
set place_density 0.45       ;# no region packs denser than the block, which leaves room for the tree and repair
set conb_padding  1          ;# sites each side of a tie cell
set place_paths   20         ;# worst paths reported per clock
set place_wns_target {core_clk -0.61 fabric_clk -0.80}

# SCAN
set scan_chains_core   {0 1 2 3 4 5 6 7}
set scan_chains_fabric {8 9}
set scan_chain_max     1250
set scan_enable_port   scan_en
set scan_sync_pattern  *sync_stage*

# ROUTING
set signal_layers        met1-met4
set clock_layers         met3-met4
set global_route_adjust  {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# PROCEDURES

proc stage_begin {stage} {
  global flow_dir report_root
  file mkdir $flow_dir $report_root/$stage
  return $report_root/$stage
}

proc read_libraries {} {
  global kit
  read_liberty $kit(lib_slow)
  read_liberty $kit(sram_lib)
}

proc load_checkpoint {stage} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$stage.odb
}

proc write_checkpoint {stage} {
  global flow_dir
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

# Any warning while the SDC is read means a line named something that is not in the netlist.
# The scan enable and test mode stay free in the layout, so that repairs also see the shift paths.
proc read_constraints {} {
  global dont_use
  set ::scan_ports_free 1
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $warnings \n]"
  }
  set_dont_use $dont_use
  source $::kit(rc_script)
}

# The check prints nothing when every endpoint is timed and every register clocked.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 2 "timing is incomplete:\n$log"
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

proc block_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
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
