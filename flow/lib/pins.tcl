# ------------------------------------------------------------------------------
# pins.tcl   Pin rows at fixed heights on the west and east edges
# ------------------------------------------------------------------------------

# Bus bits in a fixed order: scalars and buses by name, bits by index.
proc bit_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Places bit k of the west group and bit k of the east group at the same
# height, one pitch apart, centred on mid_y, so that neighbours abut.
proc place_facing_pins {west east layer mid_y pitch} {
  set die     [[ord::get_db_block] getDieArea]
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set x_west  [expr {double([$die xMin]) / $dbu}]
  set x_east  [expr {double([$die xMax]) / $dbu}]
  set y       [expr {$mid_y - ([llength $west] - 1) * $pitch / 2.0}]
  # Pins reach 0.384 um into the die, short of the end caps two rows in, which
  # would otherwise push the pin placer off the row's height on one side.
  set size    {0.384 0.024}
  foreach west_pin $west east_pin $east {
    place_pin -pin_name $west_pin -layer $layer -location [list $x_west $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $east_pin -layer $layer -location [list $x_east $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
