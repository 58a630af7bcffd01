if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tools/cells_by_unit.tcl TOP USAGE NETLIST OUTPUT"
    exit 1
}
lassign $argv top usage_file netlist_file output_file

# OWN CELLS OF EACH MODULE
set module ""
set channel [open $usage_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        if {$module ne ""} {
            set own_cells($module) 0
            set own_area($module) 0.0
            set own_macros($module) 0
        }
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] && $cell ne "cells"} {
        if {[string match sky130_sram_* $cell]} {
            incr own_macros($module) $count
        } else {
            incr own_cells($module) $count
            set own_area($module) [expr {$own_area($module) + $area}]
        }
    }
}
close $channel
if {![info exists own_cells($top)]} {
    puts stderr "cells_by_unit: no usage of $top in $usage_file"
    exit 1
}

# INSTANCES OF MODULES
set children [dict create]
set module ""
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> name]} {
        set module [string trimleft $name \\]
        dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|[^\s(]+)\s+(\\\S+|[^\s(]+)\s*\($} $line -> type instance]} {
        set type [string trimleft $type \\]
        if {[info exists own_cells($type)]} {
            dict lappend children $module [list [string trimleft $instance \\] $type]
        }
    }
}
close $channel

proc total {module} {
    global own_cells own_area own_macros children
    set cells $own_cells($module)
    set area $own_area($module)
    set macros $own_macros($module)
    foreach child [dict get $children $module] {
        lassign [total [lindex $child 1]] child_cells child_area child_macros
        incr cells $child_cells
        set area [expr {$area + $child_area}]
        incr macros $child_macros
    }
    list $cells $area $macros
}

# TABLE
set rows {}
foreach child [dict get $children $top] {
    lassign $child instance type
    lappend rows [list $instance [regsub {\$.*} $type ""] {*}[total $type]]
}
set rows [lsort -index 0 $rows]
lappend rows [list "(top glue)" $top $own_cells($top) $own_area($top) $own_macros($top)]
lassign [total $top] all_cells all_area all_macros

set channel [open $output_file w]
puts $channel [format "%-36s %-22s %8s %12s %6s" instance module cells area_um2 srams]
foreach row $rows {
    lassign $row instance type cells area macros
    puts $channel [format "%-36s %-22s %8d %12.1f %6d" $instance $type $cells $area $macros]
}
puts $channel [format "%-36s %-22s %8d %12.1f %6d" total "" $all_cells $all_area $all_macros]
close $channel
