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

# Heights in microns of the horizontal tracks of a layer between y0 and y1
# that keep clear by keep_out of every supply wire on the given layers.
proc free_track_heights {layer y0 y1 keep_out blocking_layers} {
  set db_block [ord::get_db_block]
  set dbu      [$db_block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set taken {}
  foreach net [$db_block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $blocking_layers} continue
        lappend taken [expr {double([$box yMin]) / $dbu - $keep_out}] [expr {double([$box yMax]) / $dbu + $keep_out}]
      }
    }
  }
  set heights {}
  foreach y [[$db_block findTrackGrid $tech_layer] getGridY] {
    set y [expr {double($y) / $dbu}]
    if {$y < $y0 || $y > $y1} continue
    set free 1
    foreach {low high} $taken {
      if {$y > $low && $y < $high} { set free 0; break }
    }
    if {$free} { lappend heights $y }
  }
  return [lsort -real -unique $heights]
}

# Every n-th of a list, for count items spread evenly over it.
proc spread {items count} {
  set total [llength $items]
  if {$count > $total} { error "$count pins need more than the $total free tracks" }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $items [expr {int(($index + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Places bit k of the west group and bit k of the east group at the same
# height on the same layer, so that neighbours abut. The bits alternate over
# the layers, and each layer's share is spread evenly over its free tracks
# between y0 and y1. Each layer comes with the layers whose supply wires its
# pins must keep clear of.
proc place_facing_pins {west east layers y0 y1 keep_out} {
  set die     [[ord::get_db_block] getDieArea]
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set x_west  [expr {double([$die xMin]) / $dbu}]
  set x_east  [expr {double([$die xMax]) / $dbu}]
  set layer_names [dict keys $layers]
  set shares {}
  set bit 0
  foreach west_pin $west east_pin $east {
    set layer [lindex $layer_names [expr {$bit % [llength $layer_names]}]]
    dict lappend shares $layer $west_pin $east_pin
    incr bit
  }

  foreach layer $layer_names {
    set pairs [dict get $shares $layer]
    set share [expr {[llength $pairs] / 2}]
    set heights [spread [free_track_heights $layer $y0 $y1 $keep_out [dict get $layers $layer]] $share]
    # Pins reach 0.384 um into the die, short of the end caps two rows in,
    # which would otherwise push the pin placer off the row's height.
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    set size  [list 0.384 $width]
    foreach {west_pin east_pin} $pairs y $heights {
      place_pin -pin_name $west_pin -layer $layer -location [list $x_west $y] -pin_size $size -force_to_die_boundary
      place_pin -pin_name $east_pin -layer $layer -location [list $x_east $y] -pin_size $size -force_to_die_boundary
    }
    puts [format "pins: %d facing pairs on %s from %.3f to %.3f um" $share $layer [lindex $heights 0] [lindex $heights end]]
  }
}
