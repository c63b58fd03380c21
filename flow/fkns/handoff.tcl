# ------------------------------------------------------------------------------
# handoff.tcl   Top-level views and supply netlist readback
# ------------------------------------------------------------------------------

# The session's partition views are those of the hand-off folder beside this
# level's, which make copies from the ones that the top is built with.
source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/bumps.tcl
source flow/lib/scan.tcl
source flow/lib/handoff.tcl

# The supply enters at the bumps, so each bump becomes a pin of its net, made
# of the M9 fingers that the bump contacts. The pins exist only in this
# session, for the LEF and the netlist with supplies.
proc add_bump_pins {} {
  global bump_size bump_finger bump_slot
  set db_block [ord::get_db_block]
  set dbu      [$db_block getDbUnitsPerMicron]
  set half     [expr {round($bump_size / 2 * $dbu)}]
  set finger   [expr {round($bump_finger * $dbu)}]
  set fingers  [expr {int(($bump_size - $bump_finger) / ($bump_finger + $bump_slot)) + 1}]

  foreach {name type} {VDD POWER VSS GROUND} {
    set net   [$db_block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
  set bumps 0
  foreach {x y name} [bump_centres] {
    set net [$db_block findNet $name]
    set x   [expr {round($x * $dbu)}]
    set y   [expr {round($y * $dbu)}]
    set pin [odb::dbBPin_create [$db_block findBTerm $name]]
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] != $finger} continue
        if {[$box xMin] < $x - $half || [$box xMax] > $x + $half ||
            [$box yMin] != $y - $half || [$box yMax] != $y + $half} continue
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr found
      }
    }
    if {$found != $fingers} { error "bump of $name at ($x, $y) has $found fingers, not $fingers" }
    $pin setPlacementStatus FIRM
    incr bumps
  }
  puts "supply pins: $bumps bumps of $fingers M9 fingers"
}

switch $::env(HANDOFF_STEP) {
  corner {
    set corner [lindex $corners 0]
    read_final_layout

    # As for the partition's views: test ports free, so that the view carries
    # the shift arcs, and no driving cell, whose delay the view would count
    # into every arc.
    set sdc_mode    free
    set sdc_drivers 0
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_kit_parasitics

    # Final layout's extraction, copied in by make
    read_spef $build_dir/${block}_$corner.spef

    write_timing_model -corner $corner -library_name ${block}_$corner -cell_name $block \
      $build_dir/${block}_$corner.lib
    if {$corner eq "SS"} {
      add_bump_pins
      write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
      write_netlists $block
      write_scan_chains $block
    }
  }
  supplies {
    read_kit_lef $macros
    read_back_supplies $block [list $part_dir/$partition.lef]
  }
  default {
    error "unknown hand-off step $::env(HANDOFF_STEP)"
  }
}
