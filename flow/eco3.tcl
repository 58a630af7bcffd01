source flow/settings.tcl
source flow/eco2_common.tcl
source flow/eco3_common.tcl
source scripts/clock_report.tcl
set reports [stage_begin eco3]
set started [clock seconds]
set start_dir $::env(START_DIR)

# START DATABASE
# The finished layout of release 1.2, whose DEF and netlist the make rule has checked against
# the release checksums.
foreach corner $corners {
  read_liberty [dict get $corner_cells $corner]
}
read_liberty $kit(sram_lib)
read_db $start_dir/6_finish.odb
foreach mode [dict keys $modes] {
  set_mode $mode
}
foreach mode [dict keys $modes] {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $corner_cells $corner] $kit(sram_lib)]
  }
}
set ::clock_tree_built 1
read_constraints -modes
set block [ord::get_db_block]

# TIMING BEFORE
foreach corner $corners {
  foreach mode [dict keys $modes] {
    read_spef -corner ${mode}_$corner $start_dir/6_final_$corner.spef
  }
}
timing_figures $reports/timing_before.txt $scenes 0
clock_report $reports/clock_before.txt $main_scenes [list $sram_master]

# STATE BEFORE THE CHANGE
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set placement_before [placement_state]
set pins_before [net_pins]

# CONNECTIONS
# One line a cell: instance, cell, function, place, and the pins to connect. HIGH is the
# cluster tie's high output, and Q_OF:NAME the net on the Q pin of spare flop NAME.
set table {}
set file [open $::env(CONNECTIONS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    utl::error FLW 180 "connection line has [llength $fields] fields: $line"
  }
  lappend table $fields
}
close $file

# Drive of the start nets that the fix taps, before
set start_nets {}
foreach fields $table {
  foreach pin_net [lindex $fields 5] {
    set net_name [lindex [split $pin_net =] 1]
    if {$net_name eq "HIGH" || [string match Q_OF:* $net_name] || [string match eco3_* $net_name]} { continue }
    lappend start_nets $net_name
  }
}
net_drive $reports/net_drive_before.txt [lsort -unique $start_nets] $main_scenes

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 181 "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  return $net
}

# A spare must be unused: each input on its cluster's tie low, its outputs open
proc check_free_spare {inst} {
  if {![regexp {^spare_(\d+)_\d+_} [$inst getName] - cluster]} {
    utl::error FLW 182 "[$inst getName] is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {[$mterm getName] eq "CLK"} { continue }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        utl::error FLW 183 "[$inst getName]/[$mterm getName] is already connected"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_low"} {
      utl::error FLW 184 "[$inst getName]/[$mterm getName] is not on its cluster's tie"
    }
  }
  return $cluster
}

set used {}
set tie_high_nets {}
set named_nets {}
foreach fields $table {
  lassign $fields name cell function x y pins
  if {$cell ne "rewire"} {
    set inst [find_inst $name]
    set cluster [check_free_spare $inst]
    if {[string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] ne $cell} {
      utl::error FLW 185 "$name is not a $cell"
    }
    lappend used $inst $function
  }
}

foreach fields $table {
  lassign $fields name cell function x y pins
  set inst [find_inst $name]
  foreach pin_net $pins {
    lassign [split $pin_net =] pin net_name
    if {$net_name eq "HIGH"} {
      regexp {^spare_(\d+)_} $name - cluster
      set net_name spare_${cluster}_tie_high
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [[find_inst spare_${cluster}_tie] findITerm HI] connect $net
        lappend tie_high_nets $net_name
      }
    } elseif {[string match Q_OF:* $net_name]} {
      set net [[[find_inst [string range $net_name 5 end]] findITerm Q] getNet]
    } else {
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        if {![string match eco3_* $net_name]} {
          utl::error FLW 186 "no net $net_name in the start"
        }
        set net [odb::dbNet_create $block $net_name]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 187 "$name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    lappend named_nets [$net getName]
  }
}

# Every used output drives a net, and every new net has one driver and a load. A layout trial
# may leave its one gate's output open.
foreach {inst function} $used {
  if {$function eq "trial"} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
      utl::error FLW 188 "[$inst getName] ($function) drives nothing"
    }
  }
}
foreach net [$block getNets] {
  if {![string match eco3_* [$net getName]]} { continue }
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    utl::error FLW 189 "[$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

# WIRES OF TOUCHED NETS
# Only the nets that the table names change, with the tie nets of the clusters whose cells
# left them and the nets that a moved start pin left.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} { continue }
  lappend touched $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    utl::error FLW 190 "net $name was removed"
  }
}
set allowed [dict create]
foreach name $named_nets { dict set allowed $name 1 }
foreach name $touched {
  if {[dict exists $allowed $name] || [regexp {^spare_\d+_tie_low$} $name]} { continue }
  set pins_left [lmap pin [dict get $pins_before $name] { expr {$pin in [dict get $pins_after $name] ? [continue] : $pin} }]
  set moved_start 0
  foreach fields $table {
    lassign $fields inst_name cell
    if {$cell ne "rewire"} { continue }
    foreach pin $pins_left {
      if {[lindex $pin 0] eq [[find_inst $inst_name] getName]} { set moved_start 1 }
    }
  }
  if {!$moved_start} {
    utl::error FLW 191 "net $name changed, but the table does not name it"
  }
}
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort $touched] "\n"]
close $file

# SPARE LIST
# Every spare of the start, marked used with its function, or free
set file [open $start_dir/spare_cells.tsv]
set lines [split [string trim [read $file]] "\n"]
close $file
set functions [dict create]
foreach {inst function} $used {
  dict set functions [$inst getName] $function
}
set list_file [open $reports/spare_cells.tsv w]
set marked [expr {[lindex [split [lindex $lines 0] "\t"] end] eq "use"}]
puts $list_file [expr {$marked ? [lindex $lines 0] : "[lindex $lines 0]\tuse"}]
foreach line [lrange $lines 1 end] {
  set name [lindex [split $line "\t"] 0]
  if {$marked && ![dict exists $functions $name] && [lsearch -exact $tie_high_nets ${name}_high] < 0} {
    puts $list_file $line
    continue
  }
  if {$marked} {
    set line [join [lrange [split $line "\t"] 0 end-1] "\t"]
  }
  if {[dict exists $functions $name]} {
    set inst [find_inst $name]
    set connections [lmap iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
      expr {"[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
    }]
    set fields [lrange [split $line "\t"] 0 4]
    puts $list_file [join [concat $fields [list [join $connections " "] "used: [dict get $functions $name]"]] "\t"]
  } elseif {[string match *_tie $name] && [lsearch -exact $tie_high_nets ${name}_high] >= 0} {
    puts $list_file "$line HI=${name}_high\tused"
  } else {
    puts $list_file "$line\tfree"
  }
}
close $list_file

# CHANGE RECORD
# No cell is added, removed, moved or resized, fill included.
set placement_after [placement_state]
set changed {}
dict for {name state} $placement_before {
  if {![dict exists $placement_after $name] || [dict get $placement_after $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $placement_after] != [dict size $placement_before]} {
  utl::error FLW 192 "[llength $changed] cells changed, such as [lrange $changed 0 4]"
}
set counts [dict create]
foreach {inst function} $used {
  dict incr counts [[$inst getMaster] getName]
}
set file [open $reports/change.txt w]
dict for {master count} $counts {
  puts $file [format "%-32s %5d" $master $count]
}
puts $file [format "%-32s %5d" "spares used" [expr {[llength $used] / 2}]]
puts $file [format "%-32s %5d" "tie high nets" [llength $tie_high_nets]]
puts $file [format "%-32s %5d" "nets touched" [llength $touched]]
close $file
figure spares_used [expr {[llength $used] / 2}]
figure cells_added 0
figure cells_moved 0
figure nets_touched [llength $touched]

# CHECKPOINT
write_db  $flow_dir/eco3_placed.odb
write_def $flow_dir/eco3_placed.def
figure run_time_s [expr {[clock seconds] - $started}]
