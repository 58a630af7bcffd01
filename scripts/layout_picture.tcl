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
set options [list -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]]
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image {*}$options {*}[expr {[llength $hidden] ? [list -display_option $hidden] : {}}] $::env(IMAGE)
