proc clock_pin_timing {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set found {}
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Latency is the mean of the early and late arrival of the rising edge at a clock pin. The clock
# pins of macros are counted apart from the registers, so that their offset from the register tree
# shows. Clock gates are not sinks.
proc clock_report {file_name scenes macro_masters} {
  set file [open $file_name w]
  puts $file "Clock insertion delay and skew, in ns, from the rising edge at each clock pin"
  puts $file "Latency is the mean of early and late arrival; skew is the spread of latencies over the registers."
  puts $file ""
  puts $file [format "%-11s %-10s %-9s %7s %9s %9s %9s %9s %12s" clock scene sinks count min mean max skew "mean offset"]
  set failures 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set macro_pins {}
    set macro_names {}
    foreach master $macro_masters {
      foreach cell [get_cells -filter "ref_name==$master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
          if {[sta::is_clock $pin] && [dict exists [clock_pin_timing $pin [lindex $scenes 0]] $clock_name]} {
            lappend macro_pins $pin
            dict set macro_names [get_full_name $pin] 1
          }
        }
      }
    }
    set register_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![dict exists $macro_names [get_full_name $pin]]} { lappend register_pins $pin }
    }
    foreach scene $scenes {
      set register_mean ""
      foreach {kind pins} [list registers $register_pins macros $macro_pins] {
        if {[llength $pins] == 0} { continue }
        set latencies {}
        foreach pin $pins {
          set timing [clock_pin_timing $pin $scene]
          if {![dict exists $timing $clock_name]} {
            puts $file "  no rising $clock_name edge at [get_full_name $pin] ($scene)"
            incr failures
            continue
          }
          lassign [dict get $timing $clock_name] early late
          lappend latencies [expr {($early + $late) / 2.0}]
        }
        if {[llength $latencies] == 0} { continue }
        lassign [summary $latencies] low mean high
        if {$kind eq "registers"} {
          set register_mean $mean
          set offset ""
        } else {
          set offset [expr {$register_mean eq "" ? "" : [format %+.3f [expr {$mean - $register_mean}]]}]
        }
        puts $file [format "%-11s %-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f %12s" $clock_name $scene $kind \
          [llength $latencies] $low $mean $high [expr {$high - $low}] $offset]
      }
    }
  }
  close $file
  return $failures
}

# Buffers and inverters of the clock networks, counted from the clock ports through clock gates,
# and the power of the clock networks in the first scene.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set cells 0
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate)[a-z0-9]*_|dlclkp} $master]} { continue }
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate)} $master]} { incr cells }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $cells
}

proc clock_figures {scenes} {
  figure clock_buffers [clock_network_cells]
  sta::with_output_to_variable text [list report_power -scene [lindex $scenes 0] -digits 6]
  if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    utl::error FLW 73 "the power report has no clock row:\n$text"
  }
  figure clock_power_mw [format %.2f [expr {$total * 1000}]]
}
