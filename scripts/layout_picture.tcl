source $::env(KIT)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $::env(DEF)

# The image takes a single display option, so the supply straps are taken out of this copy of
# the layout to let cells and macros show. SHOW_GRID=1 keeps them.
if {![info exists ::env(SHOW_GRID)] || !$::env(SHOW_GRID)} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}

# WIRES_OF names a file of nets whose wires alone stay, so that a change's routes show among
# the cells. AREA crops to "x1 y1 x2 y2" in um.
set hidden [list Layers/met1 false]
if {[info exists ::env(WIRES_OF)]} {
  set file [open $::env(WIRES_OF)]
  set kept [split [string trim [read $file]] "\n"]
  close $file
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $kept || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
  }
  set hidden {}
}
# CELLS_OF keeps only the standard cells whose names start with it, such as spare cells, so
# that they show among the macros.
if {[info exists ::env(CELLS_OF)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match "$::env(CELLS_OF)*" [$inst getName]]} { continue }
    odb::dbInst_destroy $inst
  }
}
# GROUPS_OF is a pattern whose first group names a group of instances, such as a spare
# cluster. Each group gets a hatched box 10 um beyond its cells, drawn as a placement blockage
# of this copy, so that groups of small cells show on a picture of the whole block.
if {[info exists ::env(GROUPS_OF)]} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::env(GROUPS_OF) [$inst getName]  - group]} { continue }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x1 y1 x2 y2
      dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {group box} $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create [ord::get_db_block] [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }
}
set options [list -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]]
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image {*}$options {*}[expr {[llength $hidden] ? [list -display_option $hidden] : {}}] $::env(IMAGE)
