source $::env(KIT)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $::env(DEF)

# Labels and highlights exist only in the GUI, so this script runs under openroad -gui with
# QT_QPA_PLATFORM=offscreen. A batch run would save a picture without any marks.
if {![gui::enabled]} {
  error "marked_picture.tcl must run under openroad -gui"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {![llength $names]} {
    error "$path names nothing"
  }
  return $names
}

# VIEW
# The whole die shows the core, the macros and the marks. AREA ("x1 y1 x2 y2" in um) adds
# the outlines of the standard cells, without their pins and internal shapes.
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
if {![info exists ::env(SHOW_GRID)] || !$::env(SHOW_GRID)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
} else {
  # The die is drawn with 20 um to spare, so that markers on its edge show whole.
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu) - 20}] [expr {[$die yMin] / double($dbu) - 20}] \
    [expr {[$die xMax] / double($dbu) + 20}] [expr {[$die yMax] / double($dbu) + 20}]]
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]

# CORE AND MACROS
# The rows are too thin to be drawn on the whole die, so the core is added as a region of
# this copy of the layout, which the GUI shades.
set core [$block getCoreArea]
odb::dbBox_create [odb::dbRegion_create $block core_outline] \
  [$core xMin] [$core yMin] [$core xMax] [$core yMax]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    gui::highlight_inst [$inst getName] 7
  }
}

# WIRES
# WIRES_OF names a file of nets whose wires alone are kept. They are highlighted as well,
# because most wires are thinner than a pixel, and only a region shows the layers.
if {[info exists ::env(WIRES_OF)]} {
  set kept [read_names $::env(WIRES_OF)]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $kept || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
  }
  foreach net $kept {
    if {[$block findNet $net] eq "NULL"} {
      error "net $net of $::env(WIRES_OF) is not in the layout"
    }
    gui::highlight_net $net 1
  }
}
if {![info exists ::env(AREA)] || ![info exists ::env(WIRES_OF)]} {
  gui::set_display_controls "Layers/*" visible false
}

# GROUP MARKERS
# GROUPS_OF is a pattern whose first group names a group of instances, such as a spare
# cluster. Each group gets a red square of MARKER_SIZE pixels at the centre of its cells,
# which are smaller than a pixel on the whole die.
if {[info exists ::env(GROUPS_OF)]} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::env(GROUPS_OF) [$inst getName] - group]} { continue }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x1 y1 x2 y2
      dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $boxes]} {
    error "no instance matches $::env(GROUPS_OF)"
  }
  set size [expr {[info exists ::env(MARKER_SIZE)] ? $::env(MARKER_SIZE) : 8}]
  dict for {group box} $boxes {
    lassign $box x1 y1 x2 y2
    gui::add_label [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] \
      "\u25a0" center red $size
  }
  puts "marked_picture: [dict size $boxes] groups marked"
}

# FILLED CELLS
# FILLED_CELLS names a file of instances, such as the spares a fix uses, which are filled in
# red and named beside their outline. A name that would overlap another is moved down a line.
if {[info exists ::env(FILLED_CELLS)]} {
  set cells {}
  foreach name [read_names $::env(FILLED_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name of $::env(FILLED_CELLS) is not in the layout"
    }
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    lappend cells [list $name [expr {[$box xMax] / double($dbu) + 2 * $scale}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set line [expr {13 * $scale}]
  set reach [expr {160 * $scale}]
  set placed {}
  foreach cell [lsort -real -decreasing -index 2 $cells] {
    lassign $cell name x y
    set moved 1
    while {$moved} {
      set moved 0
      foreach {other_x other_y} $placed {
        if {abs($other_x - $x) < $reach && abs($other_y - $y) < $line} {
          set y [expr {$other_y - $line}]
          set moved 1
        }
      }
    }
    gui::add_label $x $y $name "left center" white 9
    lappend placed $x $y
  }
  puts "marked_picture: [llength $cells] cells filled"
}

# IMAGE
# The GUI only warns when it cannot write the image, and it needs an absolute path.
set image [file normalize $::env(IMAGE)]
file delete $image
save_image -area $area -width $width $image
if {![file exists $image]} {
  error "$::env(IMAGE) was not written"
}
