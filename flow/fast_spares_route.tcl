source flow/settings.tcl
set reports [stage_begin fast_spares_route]
set started [clock seconds]

# SCRATCH SESSION
# The router rips up and moves neighbouring wires to fit new ones. To keep every wire of the
# start except those of the touched nets, this session holds the others as special wires,
# which the router treats as fixed shapes, and routes the touched nets alone. The main session
# then takes only the touched nets' wires from here.
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $flow_dir/fast_spares_placed.def
set block [ord::get_db_block]

set file [open $report_root/fast_spares/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# HELD WIRES
proc hold_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held_names {}
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 330 "touched net [$net getName] still has wires"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr held_shapes [hold_wires $net]
  lappend held_names [$net getName]
}
if {[llength $unrouted] > 0} {
  utl::error FLW 331 "[llength $unrouted] nets outside the change have no wires, such as [lrange $unrouted 0 4]"
}
figure held_nets [llength $held_names]
figure held_shapes $held_shapes
figure routed_nets [dict size $touched]

# ROUTES OF THE TOUCHED NETS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
route_in_detail $reports/route_drc.rpt
set file [open $reports/route_drc.rpt]
set route_violations [regexp -all -line {^ *violation type:} [read $file]]
close $file
figure router_violations $route_violations

# Only the touched nets' wires leave this session, so the held copies are dropped first. Some of
# them are router patches of odd width, which a DEF of special wires cannot hold.
foreach name $held_names {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $flow_dir/fast_spares_routed.def
figure run_time_s [expr {[clock seconds] - $started}]

if {$route_violations > 0} {
  utl::error FLW 332 "$route_violations router violations"
}
