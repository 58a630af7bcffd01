# Spoiled layout for the floorplan check: the pin of PORT leaves its edge for the south edge, at
# the same x, on the same layer and with the same shape.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PORT)]
if {$bterm eq "NULL"} {
  error "pin_to_south: no port $::env(PORT) in $::env(LAYOUT)"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
place_pin -pin_name $::env(PORT) -layer [[$box getTechLayer] getName] \
  -location [list $x [expr {[$die yMin] / $micron}]] \
  -pin_size [list [expr {[$box getDX] / $micron}] [expr {[$box getDY] / $micron}]] -force_to_die_boundary

set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
if {[$box yMin] != [$die yMin]} {
  error "pin_to_south: $::env(PORT) did not reach the south edge"
}
write_db $::env(LAYOUT)
write_def [file rootname $::env(LAYOUT)].def
