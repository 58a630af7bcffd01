set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# FLIP-FLOPS TO SCAN FLOPS
# A scan twin has two more pins than its flip-flop, so each one is rebuilt under its own name
# rather than swapped in place. SCD stays open until the chains are stitched.
set swapped {}
foreach inst [$block getInsts] {
  set scan_name [scan_master_name [[$inst getMaster] getName]]
  if {$scan_name eq ""} { continue }
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    utl::error FLW 30 "[$inst getName] has no scan twin $scan_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  dict incr swapped "[[$inst getMaster] getName] -> $scan_name"
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
}

# CLOCK GATE TEST ENABLES
set gates 0
set loose_nets {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} { continue }
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old ne $scan_enable_net} {
    if {$old ne "NULL"} {
      $enable disconnect
      lappend loose_nets $old
    }
    $enable connect $scan_enable_net
  }
  incr gates
}

# Tie cells that drove only the old test enables are removed with their nets.
foreach net [lsort -unique $loose_nets] {
  if {[llength [$net getBTerms]] > 0} { continue }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength $drivers] != 1} { continue }
  set driver [lindex $drivers 0]
  if {[[$driver getMaster] getName] ni $tie_cells} { continue }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { incr used }
  }
  if {$used == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# CHECK
set plain {}
foreach inst [$block getInsts] {
  if {[scan_master_name [[$inst getMaster] getName]] ne ""} { lappend plain [$inst getName] }
}
if {[llength $plain] > 0} {
  utl::error FLW 31 "[llength $plain] flip-flops have no scan twin, such as [lrange $plain 0 4]"
}

# REPORT
set file [open $report_root/1_floorplan/scan_insert.txt w]
puts $file [format "%-60s %8s" "flip-flop to scan flop" count]
set total 0
dict for {swap count} $swapped {
  puts $file [format "%-60s %8d" $swap $count]
  incr total $count
}
puts $file [format "%-60s %8d" total $total]
puts $file ""
puts $file "clock gates with SCE on $scan_enable_port: $gates"
close $file
