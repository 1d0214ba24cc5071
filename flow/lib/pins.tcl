# Bus pins at a fixed pitch on the west edge

# Places the bits of each bus in order upwards from `low` um, on every
# `tracks`-th M4 track, and returns the first free height above them. The
# pins are then fixed, and place_pins lays the remaining ports around them.
proc place_west_bus_pins {buses low tracks} {
  set pitch [expr {0.048 * $tracks}]
  set y [expr {ceil(($low - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach bus $buses {
    set bits [llength [get_ports $bus*]]
    for {set bit 0} {$bit < $bits} {incr bit} {
      place_pin -pin_name "$bus\[$bit\]" -layer M4 -location [list 0 $y] -pin_size {0.1 0.024} \
        -force_to_die_boundary
      set y [expr {$y + $pitch}]
    }
  }
  return $y
}

# Bus pins at a fixed pitch on the north or south edge

# Places the bits of `bus` in order eastwards from `low` um on every
# `tracks`-th M5 track of the `edge` (top or bottom), and returns the first
# free x beyond them.
proc place_edge_bus_pins {bus edge low tracks} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "top" ? [[$block getDieArea] yMax] / double($micron) : 0}]
  set pitch [expr {0.048 * $tracks}]
  set x [expr {ceil(($low - 0.012) / 0.048) * 0.048 + 0.012}]
  set bits [llength [get_ports $bus*]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    place_pin -pin_name "$bus\[$bit\]" -layer M5 -location [list $x $y] -pin_size {0.024 0.1} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
