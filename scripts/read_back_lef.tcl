source $::env(KIT)
set handoff $::env(HANDOFF)
set work    $::env(WORK)
set design  echo_synthesizer

proc fail {message} {
  puts "read_back: FAIL lef: $message"
  exit 1
}

# A read or a link that prints a warning fails, since it means a name that does not match.
proc without_warnings {what script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$status} { fail "$what: $message" }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR).*$} $log]
  if {[llength $warnings] > 0} { fail "$what: [join $warnings {; }]" }
}

# ABSTRACT
read_lef $kit(tech_lef)
without_warnings $design.lef { read_lef $handoff/$design.lef }
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$design.lef holds no macro $design" }
set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
if {![$master isBlock]} { fail "$design is a [$master getType], not a block" }
set file [open $work/pins_lef.txt w]
foreach mterm [$master getMTerms] {
  puts $file "[$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}
close $file

# CHIP VIEW
# The abstract and the slow model together, as the chip's layout reads them
without_warnings "the LEF with the slow model" {
  read_liberty $handoff/${design}_ss_100C_1v60.lib
  read_verilog $work/wrapper.v
  link_design ${design}_wrapper
}
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $design} { fail "the wrapper did not place $design" }
puts "read_back: lef done, [llength [$master getMTerms]] pins, [format "%.1f x %.1f um" [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]"
