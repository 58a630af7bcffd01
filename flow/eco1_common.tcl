# A cell with the one input A is a buffer if its output is X and an inverter if it is Y.
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
  }
  if {$inputs eq "A" && $outputs in {X Y}} {
    return $outputs
  }
  return ""
}
