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

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width -display_option [list Layers/met1 false] $::env(IMAGE)
