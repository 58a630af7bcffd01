source $::env(KIT)

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $::env(DEF)

# Taps and fill carry no logic and have no function in the libraries.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $kit(tap_cell) || $master in $kit(fill_cells) || [string match *decap* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
