source $::env(KIT)
set layout  $::env(LAYOUT)
set spef    $::env(SPEF)
set sdc     $::env(SDC)
set report  $::env(REPORT)
set corners [list slow [list $kit(lib_slow) ss_100C_1v60] fast [list $kit(lib_fast) ff_n40C_1v95]]

proc fail {message} {
  puts "reset_order: FAIL $message"
  exit 1
}

foreach file [list $layout $sdc {*}[lmap corner [dict keys $corners] {string cat ${spef}_$corner.spef}]] {
  if {![file readable $file]} { fail "$file cannot be read" }
}

# DESIGN AND SCENES
# The preset and clear arcs carry the reset from the port through the synchronizer to the
# slave's outputs. Sign-off leaves them off.
set sta_preset_clear_arcs_enabled 1
dict for {corner setting} $corners {
  read_liberty [lindex $setting 0]
}
read_liberty $kit(sram_lib)
if {[file extension $layout] eq ".def"} {
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  read_lef $kit(sram_lef)
  read_def $layout
} else {
  read_db $layout
}
set_mode func
dict for {corner setting} $corners {
  define_scene func_$corner -mode func -liberty [list [lindex $setting 0] $kit(sram_lib)]
}

# Functional constraints as sign-off reads them, on the built tree. Any warning but the note on
# the mode's scenes means the SDC names something that the netlist lacks.
set ::clock_tree_built 1
set ::scan_ports_free 0
utl::teeStringBegin
read_sdc -mode func $sdc
set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*WARNING STA-.*$} [utl::teeStringEnd]] *STA-1556*]
if {[llength $warnings] > 0} { fail "the constraints name objects that do not exist:\n[join $warnings \n]" }
dict for {corner setting} $corners {
  read_spef -corner func_$corner ${spef}_$corner.spef
}

# The constraints declare no hold relation from the reset ports, which would also hide the
# early paths from them that this check measures.
unset_path_exceptions -hold -from [get_ports fabric_rst_n]

set reset_port  [get_ports fabric_rst_n]
set ready_in    [get_ports hready]
set ready_out   [get_ports hreadyout]
set response    [get_ports hresp]

# DATA_OPEN FLOP AND ITS GATE
# The flop drives the net data_open, u_ahb_slave.data_open in a synthesized netlist and
# eco3_data_open where release 1.3 made it of a spare.
set flops {}
foreach net [get_nets -quiet *data_open] {
  if {![regexp {(^|[._])data_open$} [get_full_name $net]]} { continue }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
      lappend flops [get_full_name $cell]
    }
  }
}
set flops [lsort -unique $flops]
if {[llength $flops] != 1} { fail "expected one flop driving data_open, found [llength $flops] ([join $flops {, }])" }
set flop [lindex $flops 0]
set data_pin [get_pins -quiet $flop/D]
if {[llength $data_pin] != 1} { fail "$flop has no D pin" }

proc has_reset_path {pin} {
  global reset_port data_pin
  expr {[llength [find_timing_paths -scenes func_slow -fall_from $reset_port -through $pin -to $data_pin \
                    -unconstrained -path_delay max]] > 0}
}

proc has_ready_input {pin} {
  expr {"hready" in [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]}
}

# The gate is where hready and the reset first meet in the D cone: one input sees hready alone
# and another the reset alone.
set gates {}
foreach cell [get_fanin -to $data_pin -only_cells] {
  set name [get_full_name $cell]
  if {$name eq "" || $name eq $flop} { continue }
  set ready_pins {}
  set reset_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set ready [has_ready_input $pin]
    set reset [has_reset_path $pin]
    if {$ready && !$reset} { lappend ready_pins [get_full_name $pin] }
    if {$reset && !$ready} { lappend reset_pins [get_full_name $pin] }
  }
  if {[llength $ready_pins] > 0 && [llength $reset_pins] > 0} {
    lappend gates [list $name [get_property $cell ref_name] $ready_pins $reset_pins]
  }
}
if {[llength $gates] == 0} { fail "no gate in the cone of $flop/D takes both hready and the fabric reset" }

# Flops of the slave whose clear or preset makes the outputs change
set slave_clears [get_pins -quiet {u_ahb_slave.*/RESET_B u_ahb_slave.*/SET_B}]
if {[llength $slave_clears] == 0} { fail "no flop of u_ahb_slave has an asynchronous clear or preset" }

# A further file may change the timing once the gates are known, such as the spoiled case.
if {[info exists ::env(ORDER_EXTRA)] && $::env(ORDER_EXTRA) ne ""} {
  source $::env(ORDER_EXTRA)
}

# MEASUREMENTS
# Each path found is reported again at the end of the report.
set reported {}
proc path_of {what args} {
  set paths [find_timing_paths -unconstrained {*}$args]
  if {[llength $paths] == 0} { fail "no path for $what" }
  if {$args ni $::reported} { lappend ::reported $args }
  return [lindex $paths 0]
}

proc arrival_at {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} { return [get_property $point arrival] }
  }
  fail "[get_full_name [get_property $path_end endpoint]] path does not pass $pin_name"
}

proc first_arrival {path_end} {
  get_property [lindex [get_property $path_end points] 0] arrival
}

# Cells of a path's clear or preset arcs, as startpoint names for the report
proc cleared_flops {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [join $names ", "]
}

set rows {}
set worst_margin 1e30
dict for {corner setting} $corners {
  set scene func_$corner
  set port_time [first_arrival [path_of "fabric_rst_n to hreadyout at $corner" -scenes $scene \
    -fall_from $reset_port -rise_to $ready_out -path_delay max]]

  # The earliest hreadyout rise that the reset causes, through the slave's clears
  set rise [path_of "fabric_rst_n fall to hreadyout rise through the slave's clears at $corner" -scenes $scene \
    -fall_from $reset_port -through $slave_clears -rise_to $ready_out -path_delay min]
  set ready_rise [get_property $rise arrival]

  foreach gate $gates {
    lassign $gate name master ready_pins reset_pins
    foreach reset_pin $reset_pins {
      set late_reset [path_of "fabric_rst_n to $reset_pin at $corner" -scenes $scene \
        -fall_from $reset_port -through [get_pins $reset_pin] -to $data_pin -path_delay max]
      set reset_time [arrival_at $late_reset $reset_pin]
      foreach ready_pin $ready_pins {
        # hready follows hreadyout outside the block, taken here without delay
        set early_ready [path_of "hready to $ready_pin at $corner" -scenes $scene \
          -rise_from $ready_in -through [get_pins $ready_pin] -to $data_pin -path_delay min]
        set ready_delay [expr {[arrival_at $early_ready $ready_pin] - [first_arrival $early_ready]}]
        set ready_time [expr {$ready_rise + $ready_delay}]
        set margin [expr {$ready_time - $reset_time}]
        set worst_margin [expr {min($worst_margin, $margin)}]
        lappend rows [list $corner $name $master $reset_pin $ready_pin $port_time $reset_time \
          [get_property $late_reset arrival] $ready_rise $ready_delay $ready_time $margin [cleared_flops $rise]]
      }
    }
  }

  foreach {port edge} [list $ready_out rise $response fall] {
    foreach delay {max min} {
      set path_end [path_of "fabric_rst_n to [get_full_name $port] $delay at $corner" -scenes $scene \
        -fall_from $reset_port -${edge}_to $port -path_delay $delay]
      dict set outputs $corner [get_full_name $port] $delay [get_property $path_end arrival]
      if {$delay eq "max"} {
        dict set outputs $corner [get_full_name $port] budget [expr {[$path_end margin] * 1e9}]
      }
    }
  }
}

# SETTLE OF A CUT CORE-SIDE WRITE
# Asked for with CUT_WRITE_SETTLE. The write is performed by the fifth core edge after the one that
# catches the fall, so the bound is the latest fall at the first stage of u_core_run at ss, with
# that flop's setup time, plus four periods of core_clk as the constraints give it.
set settle {}
if {[info exists ::env(CUT_WRITE_SETTLE)] && $::env(CUT_WRITE_SETTLE) ne ""} {
  set run_pins [get_pins -quiet u_reset_control.u_core_run.*/D]
  if {[llength $run_pins] == 0} { fail "no flop of u_reset_control.u_core_run has a D pin" }
  set stage_path [path_of "fabric_rst_n to the first stage of u_core_run at slow" -scenes func_slow \
    -fall_from $reset_port -to $run_pins -path_delay max]
  set core_period [get_property [get_clocks core_clk] period]
  set settle [list [get_full_name [get_cells -of_objects [get_property $stage_path endpoint]]] \
    [get_property $stage_path arrival] [expr {[$stage_path margin] * 1e9}] $core_period]
}

# REPORT
set file [open $report w]
puts $file "Order of the fabric reset at the data_open gate, with preset and clear arcs"
puts $file ""
puts $file "layout       $layout"
puts $file "parasitics   ${spef}_slow.spef, ${spef}_fast.spef"
puts $file "constraints  $sdc"
puts $file "data_open    $flop"
foreach gate $gates {
  lassign $gate name master ready_pins reset_pins
  puts $file "gate         $name ($master), hready at [join $ready_pins {, }], reset at [join $reset_pins {, }]"
}
if {[info exists ::env(ORDER_EXTRA)] && $::env(ORDER_EXTRA) ne ""} {
  puts $file "extra        $::env(ORDER_EXTRA)"
}
puts $file ""
puts $file "Times in ns from the fabric_clk edge of the fabric_rst_n fall, which reaches the port at the"
puts $file "time given. The reset is the latest fall at the gate, and hready the earliest rise of"
puts $file "hreadyout that the reset causes, looped back to hready without delay, at the gate."
puts $file ""
set header {corner "port" "reset at gate" "reset at D" "hreadyout rise" "hready to gate" "hready at gate" margin}
puts $file [format "%-6s %6s %14s %11s %15s %15s %15s %8s" {*}$header]
foreach row $rows {
  lassign $row corner name master reset_pin ready_pin port_time reset_time d_time ready_rise ready_delay ready_time margin
  puts $file [format "%-6s %6.3f %14.3f %11.3f %15.3f %15.3f %15.3f %8.3f" \
    $corner $port_time $reset_time $d_time $ready_rise $ready_delay $ready_time $margin]
}
puts $file ""
foreach row $rows {
  lassign $row corner - - - - - - - - - - - cleared
  puts $file "earliest hreadyout rise at $corner clears $cleared"
}
puts $file ""
puts $file "fabric_rst_n fall to the AHB outputs (hreadyout rise, hresp fall), arrival in ns"
puts $file ""
puts $file [format "%-6s %-10s %8s %8s" corner output latest earliest]
dict for {corner by_port} $outputs {
  dict for {port times} $by_port {
    puts $file [format "%-6s %-10s %8.3f %8.3f" $corner $port [dict get $times max] [dict get $times min]]
  }
}
set latest_output [expr {max([dict get $outputs slow hreadyout max], [dict get $outputs slow hresp max])}]
set budget [dict get $outputs slow hresp budget]
puts $file ""
puts $file [format "transfer_cut window at ss: %.1f ns output budget + %.3f ns to the later output = %.2f ns" \
  $budget $latest_output [expr {$budget + $latest_output}]]
if {[llength $settle] > 0} {
  lassign $settle stage stage_time setup core_period
  set line "cut write settle at ss: %.3f ns to the first stage of u_core_run + %.3f ns setup + 4 x %.3f ns core period = %.2f ns"
  puts $file [format $line $stage_time $setup $core_period [expr {$stage_time + $setup + 4 * $core_period}]]
  puts $file "first stage of u_core_run: $stage"
}
puts $file [format "worst margin: %.3f ns" $worst_margin]
puts $file ""
puts $file "PATHS"
close $file

foreach arguments $reported {
  report_checks {*}$arguments -unconstrained -format full -fields input_pin -digits 3 >> $report
}

if {$worst_margin < 0} {
  fail [format "the fabric reset reaches the data_open gate %.3f ns after hready can rise, see %s" [expr {-$worst_margin}] $report]
}
puts [format "reset_order: pass, margin %.3f ns, see %s" $worst_margin $report]
