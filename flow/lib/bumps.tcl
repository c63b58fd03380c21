# ------------------------------------------------------------------------------
# bumps.tcl   Supply bumps as M9 squares in a checkerboard
# ------------------------------------------------------------------------------

# Bumps stand at 50 um pitch in x and y, centred on the die, VDD and VSS
# alternating along both axes. Each is a 20 um square of M9.
set bump_pitch 50.0
set bump_size  20.0

# The deck allows M9 no wider than 2 um, so a bump's square is slotted into
# seven upright fingers of 2 um with 1 um slots, which the bump itself joins.
# Bars across the fingers would be legal, but the drop analysis then loses
# the fingers' contact to the M8 straps below, so there are none.
set bump_finger 2.0
set bump_slot   1.0

proc bump_centres {} {
  global bump_pitch
  set db_block [ord::get_db_block]
  set dbu  [$db_block getDbUnitsPerMicron]
  set die  [$db_block getDieArea]
  set x0   [expr {double([$die xMin]) / $dbu}]
  set y0   [expr {double([$die yMin]) / $dbu}]
  set x1   [expr {double([$die xMax]) / $dbu}]
  set y1   [expr {double([$die yMax]) / $dbu}]
  set columns [expr {int(floor(($x1 - $x0) / $bump_pitch))}]
  set rows    [expr {int(floor(($y1 - $y0) / $bump_pitch))}]
  set first_x [expr {($x0 + $x1) / 2 - ($columns - 1) * $bump_pitch / 2}]
  set first_y [expr {($y0 + $y1) / 2 - ($rows - 1) * $bump_pitch / 2}]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend centres [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}] $net
    }
  }
  return $centres
}

# Offset of the M9 straps, which run midway between two columns of bumps.
proc bump_gap_offset {} {
  global bump_pitch
  set db_block [ord::get_db_block]
  set dbu   [$db_block getDbUnitsPerMicron]
  set core  [$db_block getCoreArea]
  lassign [bump_centres] first_x
  set gap   [expr {$first_x + $bump_pitch / 2 - double([$core xMin]) / $dbu}]
  set pair  [expr {1.6 + 3.4 + 1.6}]
  set offset [expr {$gap - $pair / 2}]
  while {$offset < 0} { set offset [expr {$offset + $bump_pitch}] }
  return [format %.3f $offset]
}

proc add_bumps {} {
  global bump_size bump_finger bump_slot
  set db_block [ord::get_db_block]
  set dbu    [$db_block getDbUnitsPerMicron]
  set layer  [[[ord::get_db] getTech] findLayer M9]
  set half   [expr {round($bump_size / 2 * $dbu)}]
  set finger [expr {round($bump_finger * $dbu)}]
  set step   [expr {round(($bump_finger + $bump_slot) * $dbu)}]
  set count 0
  foreach {x y net_name} [bump_centres] {
    set net   [$db_block findNet $net_name]
    set wires [$net getSWires]
    if {[llength $wires] == 0} {
      set wire [odb::dbSWire_create $net ROUTED]
    } else {
      set wire [lindex $wires 0]
    }
    set x0 [expr {round($x * $dbu) - $half}]
    set y0 [expr {round($y * $dbu) - $half}]
    set x1 [expr {$x0 + 2 * $half}]
    set y1 [expr {$y0 + 2 * $half}]
    for {set left $x0} {$left + $finger <= $x1} {incr left $step} {
      odb::dbSBox_create $wire $layer $left $y0 [expr {$left + $finger}] $y1 STRIPE
    }
    incr count
  }
  puts "bumps: $count squares of M9"
  return $count
}
