# Spoiled layout for the reset order check: the wire into each reset pin of the data_open gate
# takes 10 ns at both corners, so the reset reaches the gate after hready has risen.
foreach gate $gates {
  foreach reset_pin [lindex $gate 3] {
    set pin [get_pins $reset_pin]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach corner [dict keys $corners] {
      set_assigned_delay -net -scene func_$corner -from $driver -to $pin 10.0
    }
  }
}
