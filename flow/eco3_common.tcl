# DRIVE OF CHANGED NETS
# Driver, pins, capacitance and the worst slew on each pin of the named nets, as a table. The
# worst slew is that of the slow corner, whose delays are the largest.
proc net_drive {file_name net_names scenes} {
  set file [open $file_name w]
  puts $file [format "%-52s %-26s %5s %9s %9s %9s %-40s" net driver pins "wire pF" "total pF" "slew ns" "worst pin"]
  foreach name $net_names {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      utl::error FLW 195 "net_drive: no net $name"
    }
    set driver -
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]])"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    }
    sta::with_output_to_variable text { report_net -digits 4 [string map {[ \\[ ] \\]} [$net getName]] }
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text - wire_low wire_high] ||
        ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text - total_low total_high]} {
      utl::error FLW 196 "net_drive: report_net of $name was not read"
    }
    set wire [expr {$wire_high eq "" ? $wire_low : $wire_high}]
    set total [expr {$total_high eq "" ? $total_low : $total_high}]
    set worst 0.0
    set worst_pin -
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} { continue }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $file [format "%-52s %-26s %5d %9.4f %9.4f %9.3f %-40s" [string map {\\ {}} $name] \
      [string range $driver 0 50] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $wire $total $worst $worst_pin]
  }
  close $file
}

# Touched nets of the fix that carry a signal, without the clusters' tie nets
proc tapped_nets {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -regexp $names {^spare_\d+_tie_(low|high)$}]
}
