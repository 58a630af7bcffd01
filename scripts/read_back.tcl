source $::env(KIT)
set step    $::env(READ_BACK_STEP)
set handoff $::env(HANDOFF)
set work    $::env(WORK)
set corner  $::env(CORNER)
set design  echo_synthesizer

set cell_lib  [dict get [list slow $kit(lib_slow) fast $kit(lib_fast)] $corner]
set model_lib $handoff/${design}_[dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner].lib
set spef      $handoff/${design}_[dict get {slow max fast min} $corner].spef

if {$step ni {netlist model flat wrapper}} {
  puts "read_back: FAIL $step: no such step"
  exit 1
}

# INTERFACES
# Name, and the input and output groups of constraints/ports.tcl
set interfaces {
  AHB               ahb_inputs          ahb_outputs
  {terrain stream}  tile_inputs         tile_outputs
  {ramp descriptor} ramp_inputs         ramp_outputs
  {echo stream}     echo_inputs         echo_outputs
  {core scan}       core_scan_inputs    core_scan_outputs
  {fabric scan}     fabric_scan_inputs  fabric_scan_outputs
  {test controls}   test_controls       {}
}

proc fail {message} {
  global step corner
  puts "read_back: FAIL $step $corner: $message"
  exit 1
}

proc port_groups {} {
  set file [open constraints/ports.tcl]
  set text [read $file]
  close $file
  set groups {}
  foreach {- name patterns} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[get_ports\s+\{([^\}]*)\}\]} $text] {
    dict set groups $name $patterns
  }
  foreach {- name pattern} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[get_ports\s+([^\s\{\}\[\]]+)\]} $text] {
    dict set groups $name $pattern
  }
  return $groups
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  foreach line $lines { puts $file $line }
  close $file
}

# Bit-level name and direction of every port, or of every pin of one instance
proc port_lines {objects {prefix ""}} {
  set lines {}
  foreach object $objects {
    set name [get_full_name $object]
    if {$prefix ne ""} { set name [string range $name [string length $prefix] end] }
    lappend lines "$name [get_property $object direction]"
  }
  return [lsort $lines]
}

# Worst slack of the paths from or to some ports, with the far end of the worst path
proc worst_path {side ports delay} {
  set worst {}
  foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      if {$side eq "-from"} {
        set clock [get_property $path_end startpoint_clock]
        set far [get_property $path_end endpoint]
      } else {
        set clock [get_property $path_end endpoint_clock]
        set far [get_property $path_end startpoint]
      }
      set worst [list $slack [get_name $clock] [get_full_name $far]]
    }
  }
  return $worst
}

proc interface_slacks {} {
  global interfaces
  set groups [port_groups]
  set lines {}
  foreach {name inputs outputs} $interfaces {
    foreach {direction group side} [list input $inputs -from output $outputs -to] {
      if {$group eq ""} { continue }
      if {![dict exists $groups $group]} { fail "constraints/ports.tcl has no group $group" }
      set ports [get_ports [dict get $groups $group]]
      if {[llength $ports] == 0} { fail "group $group matches no port" }
      foreach {check delay} {setup max hold min} {
        set worst [worst_path $side $ports $delay]
        if {[llength $worst] == 0} { set worst {none - -} }
        lappend lines [join [list slack $name $direction $check {*}$worst] \t]
      }
    }
  }
  return $lines
}

# Every port is a clock, a reset or in exactly one interface.
proc check_port_coverage {} {
  global interfaces
  set groups [port_groups]
  set owner [dict create]
  set names [list core_reset fabric_reset]
  foreach {name inputs outputs} $interfaces { lappend names {*}[concat $inputs $outputs] }
  foreach group $names {
    foreach port [get_ports [dict get $groups $group]] {
      dict lappend owner [get_full_name $port] $group
    }
  }
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { dict lappend owner [get_full_name $port] clock }
  }
  set problems {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $owner $name]} {
      lappend problems "$name is in no interface"
    } elseif {[llength [dict get $owner $name]] > 1} {
      lappend problems "$name is in [join [dict get $owner $name] { and }]"
    }
  }
  if {[llength $problems] > 0} { fail [join $problems "; "] }
}

# A read or a link that prints a warning fails, since it means a name that does not match.
proc warnings_of {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} { fail "$what: $message" }
  return [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
}

proc without_warnings {what script} {
  set warnings [uplevel 1 [list warnings_of $what $script]]
  if {[llength $warnings] > 0} { fail "$what: [join $warnings {; }]" }
}

# NETLIST
# The final netlist links against the cells and the SRAM and reads one mode's hand-off SDC without
# a warning.
if {$step eq "netlist"} {
  set mode $::env(MODE)
  read_liberty $cell_lib
  read_liberty $kit(sram_lib)
  without_warnings "the netlist's link" {
    read_verilog $handoff/$design.v
    link_design $design
  }
  write_lines $work/ports_netlist.txt [port_lines [get_ports *]]
  without_warnings ${design}_$mode.sdc { read_sdc $handoff/${design}_$mode.sdc }
  if {[llength [all_clocks]] != 2} { fail "${design}_$mode.sdc defines [llength [all_clocks]] clocks, not 2" }
}

# MODEL
# A model links as a cell of the wrapper, and its pins are read from the instance.
if {$step eq "model"} {
  set what "[file tail $model_lib] in the wrapper"
  set warnings [warnings_of $what {
    read_liberty $model_lib
    read_verilog $work/wrapper.v
    link_design ${design}_wrapper
  }]
  write_lines $work/pins_$corner.txt [port_lines [get_pins u_block/*] u_block/]
  if {[llength $warnings] > 0} { fail "$what: [join $warnings {; }]" }
  set library [get_name [get_property [get_property [get_cells u_block] liberty_cell] library]]
  if {$library ne "${design}_$corner"} { fail "the wrapper linked $library, not ${design}_$corner" }
}

# FLAT TIMING
# The committed functional SDC on the final netlist and its SPEF, with the tree built. The SPEF is
# read again after the SDC, whose port loads would otherwise be timed without it.
if {$step eq "flat"} {
  set flat_sdc $::env(FLAT_SDC)
  read_liberty $cell_lib
  read_liberty $kit(sram_lib)
  without_warnings "the netlist with its SPEF and $flat_sdc" {
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $flat_sdc
    read_spef $spef
  }
  check_port_coverage
  write_sdc -no_timestamp $work/flat_$corner.sdc

  set lines {}
  foreach clock {core_clk fabric_clk} {
    lappend lines [join [list mean $clock [mean_clock_arrival $clock]] \t]
  }
  set file [open $work/flat_$corner.sdc]
  set text [read $file]
  close $file
  set references [dict create]
  foreach {- clock pin} [regexp -all -inline {clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} { fail "$clock has [dict size $pins] reference pins" }
    set pin [get_pins [dict keys $pins]]
    lappend lines [join [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  lappend lines {*}[interface_slacks]
  write_lines $work/flat_$corner.txt $lines
}

# MODEL TIMING
# The corner's model alone in the wrapper, under the wrapper SDC written from the flat session.
if {$step eq "wrapper"} {
  read_liberty $cell_lib
  without_warnings "the wrapper with [file tail $model_lib]" {
    read_liberty $model_lib
    read_verilog $work/wrapper.v
    link_design ${design}_wrapper
    read_sdc $work/wrapper_$corner.sdc
  }
  write_lines $work/model_$corner.txt [interface_slacks]
}

puts "read_back: $step $corner done"
