# output pin of the tap register that holds a decoded instruction
proc tap_select {name} {
  set pins [get_pins -hierarchical *u_tap*${name}*/Q]
  if {[llength $pins] != 1} {
    error "tap_select: expected one register for $name, found [llength $pins]"
  }
  return $pins
}

# output pin of the shift enable register
proc shift_enable_pin {} {
  set pins [get_pins -hierarchical *u_clocking*shift_enable*/Q]
  if {[llength $pins] != 1} {
    error "shift_enable_pin: expected one register, found [llength $pins]"
  }
  return $pins
}
