source flow/settings.tcl
set reports [stage_begin 2_pdn]
load_checkpoint 1_floorplan
read_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# SUPPLIES
connect_supplies
check_supply_pins

# CORE GRID
# The met5 straps cross the macros and run out to both die edges, where the chip grid feeds them.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# FEED POINTS
# The supply pins at the strap ends are also the sources of the static drop analysis.
set die [$block getDieArea]
set met5 [$tech findLayer met5]
set feed [dbu $feed_length]
set file [open $reports/power_sources.txt w]
puts $file "# Feed points at both ends of every met5 strap, written by flow/2_pdn.tcl"
puts $file "\[power\]"
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} { continue }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} { continue }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $feed}] [expr {[$box xMax] - $feed}] [$box xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
        lappend points [format {["met5", %.3f, %.3f]} [um [expr {($x0 + $x1) / 2}]] [um $y]]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 40 "$net_name has no met5 strap across the die"
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

# SRAM CONNECTIONS
# Count the met4 to met5 vias on each SRAM's supply pins, so that a macro left off the grid stops
# the flow here.
set file [open $reports/sram_connections.txt w]
puts $file [format "%-10s %-40s %8s %8s" macro instance $power_net $ground_net]
foreach {label path column row} $macros {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [plain_name [$inst getName]] eq $path} { break }
  }
  set counts {}
  foreach net_name [list $power_net $ground_net] {
    set pin_boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "met4"} { continue }
        set shape [odb::Rect]
        $shape init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $shape
        lappend pin_boxes $shape
      }
    }
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "met4" } { continue }
        foreach shape $pin_boxes {
          if {[$box xMin] >= [$shape xMin] && [$box xMax] <= [$shape xMax] && [$box yMin] >= [$shape yMin] && [$box yMax] <= [$shape yMax]} {
            incr vias
            break
          }
        }
      }
    }
    lappend counts $vias
    if {$vias == 0} {
      utl::error FLW 41 "$label ([$inst getName]) has no met5 connection on $net_name"
    }
  }
  puts $file [format "%-10s %-40s %8d %8d" $label [$inst getName] {*}$counts]
}
close $file

# CHECKS
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -floorplanning -error_file $reports/grid_$net_name.rpt
}

# SPARE CLUSTER SITES
if {$grade eq "compact"} {
  source flow/spare_reserve_met1.tcl
}

write_checkpoint 2_pdn
