# ------------------------------------------------------------------------------
# eco.tcl   Top-level timing repair round on the routed database
# ------------------------------------------------------------------------------

# One round on the routed database, timed with parasitics extracted from its
# wires by the platform's rules, which are the ones sign-off extracts with.
# Cells that repair adds or resizes are placed and their nets routed again;
# the rest of the wiring stays.
source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/reset_paths.tcl
source flow/lib/fill.tcl

set ::clock_tree_built 1
load_stage route $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# ==============================================================================
# Extraction
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

# ==============================================================================
# Stage trim
# ==============================================================================

# The trim may take stage cells out, and the repair below adds cells, so the
# routes of the nets that both touch are updated in one incremental session.
remove_fillers
global_route -start_incremental

# Each group's stage was sized from trees measured on an earlier layout, and a
# tree built anew can come 30 ps off as the builder picks another number of
# levels. The stages are therefore trimmed here, on the extracted layout, by
# the threshold flavour of their cells, which changes neither footprint nor
# wire. Both corners are loaded, so a pin's latest arrival is that at SS and
# its earliest that at FF, each scaled back by its 5% derate.
set db_block [ord::get_db_block]
set targets [odb::dbStringProperty_find $db_block clock_stage_targets]
if {$targets eq "NULL"} { error "the database holds no clock stage targets" }
set targets [$targets getValue]

# Delay of each flavour of a stage cell driving the next, at SS and FF (ps)
set flavour_delay {
  BUFx2 {R {23.7 12.1} L {19.1 10.7} SL {14.9  8.9}}
  BUFx6f {R {27.0 15.0} L {21.0 12.7} SL {17.0 10.8}}
}

proc corner_arrivals {pin} {
  list [expr {[get_property $pin arrival_max_rise] / 1.05}] [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

# Mean arrival at SS and FF of the register and SRAM clock pins below a stage
proc sink_arrivals {root} {
  set queue [get_nets -of_objects [get_pins $root/Y]]
  set sum_ss 0.0
  set sum_ff 0.0
  set count 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } elseif {[get_property $cell is_clock_gate]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins [get_full_name [get_cells -of_objects $pin]]/GCLK]]
      } else {
        lassign [corner_arrivals $pin] ss ff
        set sum_ss [expr {$sum_ss + $ss}]
        set sum_ff [expr {$sum_ff + $ff}]
        incr count
      }
    }
  }
  if {!$count} { error "no registers below $root" }
  list [expr {$sum_ss / $count}] [expr {$sum_ff / $count}]
}

proc stage_insts {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} { lappend found [list $index $inst] }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Takes a stage cell out of its chain: its loads move to its input net.
proc bypass_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  foreach iterm $loads { $iterm disconnect; $iterm connect $input }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Flavours of the stage cells that bring the arrivals nearest the wanted
# ones, given the arrivals now: how many of the chain's cells take each
# flavour, and the flavour of the last cell. Returns the new arrivals.
proc flavour_split {count} {
  set splits {}
  for {set slow 0} {$slow <= $count} {incr slow} {
    for {set fast 0} {$slow + $fast <= $count} {incr fast} {
      lappend splits [concat [lrepeat $slow R] [lrepeat [expr {$count - $slow - $fast}] L] [lrepeat $fast SL]]
    }
  }
  return $splits
}

proc trim_stage {name insts now want {window {}}} {
  global flavour_delay after
  set families {}
  foreach inst $insts {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> family flavour
    lappend families $family
    lappend flavours $flavour
  }
  set chain_family [lindex $families 0]
  foreach family [lrange $families 0 end-1] {
    if {$family ne $chain_family} { error "stage $name mixes $chain_family and $family ahead of its last cell" }
  }
  set old_ss 0.0
  set old_ff 0.0
  foreach family $families flavour $flavours {
    lassign [dict get $flavour_delay $family $flavour] ss ff
    set old_ss [expr {$old_ss + $ss}]
    set old_ff [expr {$old_ff + $ff}]
  }
  set last_family [lindex $families end]
  set best {}
  foreach chain [flavour_split [expr {[llength $insts] - 1}]] {
    set chain_ss 0.0
    set chain_ff 0.0
    foreach flavour $chain {
      lassign [dict get $flavour_delay $chain_family $flavour] ss ff
      set chain_ss [expr {$chain_ss + $ss}]
      set chain_ff [expr {$chain_ff + $ff}]
    }
    foreach last {R L SL} {
      lassign [dict get $flavour_delay $last_family $last] ss ff
      set change_ss [expr {$chain_ss + $ss - $old_ss}]
      set change_ff [expr {$chain_ff + $ff - $old_ff}]
      set miss_ss [expr {[lindex $now 0] + $change_ss - [lindex $want 0]}]
      set miss_ff [expr {[lindex $now 1] + $change_ff - [lindex $want 1]}]
      set cost [expr {max(abs($miss_ss), 2.0 * abs($miss_ff))}]
      if {[llength $window]} {
        lassign $window low_ss high_ss high_ff
        set part_ss [expr {[dict get $after SS] - $miss_ss}]
        set part_ff [expr {[dict get $after FF] - $miss_ff}]
        set outside [expr {max(0.0, $low_ss - $part_ss) + max(0.0, $part_ss - $high_ss) + max(0.0, $part_ff - $high_ff)}]
        set cost [expr {100.0 * $outside + max(abs($miss_ss), abs($miss_ff))}]
      }
      if {$best eq {} || $cost < [lindex $best 0] - 0.5} {
        set best [list $cost [concat $chain [list $last]] $change_ss $change_ff $miss_ss $miss_ff]
      }
    }
  }
  lassign $best cost picks change_ss change_ff miss_ss miss_ff
  foreach inst $insts family $families pick $picks {
    set master [[ord::get_db] findMaster ${family}_ASAP7_75t_$pick]
    if {[$inst getMaster] ne $master} { $inst swapMaster $master }
  }
  puts [format "clock: trim of %s from %.1f/%.1f ps to %.1f/%.1f ps at SS/FF (%+.1f/%+.1f from the aim), flavours %s" \
    $name {*}$now [expr {[lindex $now 0] + $change_ss}] [expr {[lindex $now 1] + $change_ff}] $miss_ss $miss_ff [join $picks { }]]
  list [expr {[lindex $now 0] + $change_ss}] [expr {[lindex $now 1] + $change_ff}]
}

# A group whose stage cannot come early enough in SLVT has its tree taken to
# LVT: the tree's buffers then switch about a fifth faster, for about 8% more
# energy in them. SLVT, about a third faster than RVT for about 45% more
# energy and a hundred times the leakage, is the last resort. A strip group
# may come as late as leaves its partition's registers 12 ps before its own
# at SS (the bound is 15 ps), the west column and the later sets 8 ps.
proc fastest_change {insts} {
  global flavour_delay
  set change {0.0 0.0}
  foreach inst $insts {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> family flavour
    set change [lmap now $change old [dict get $flavour_delay $family $flavour] new [dict get $flavour_delay $family SL] {
      expr {$now + $new - $old}
    }]
  }
  return $change
}

proc tree_flavour {root from to} {
  set queue [get_nets -of_objects [get_pins $root/Y]]
  set swapped 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set master [[ord::get_db] findMaster [regsub "_${from}\$" [[$inst getMaster] getName] _$to]]
        if {$master ne "NULL" && $master ne [$inst getMaster]} {
          $inst swapMaster $master
          incr swapped
        }
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins [get_full_name $cell]/GCLK]]
      }
    }
  }
  return $swapped
}

# The stage of a group or a later set, with its tree in a faster flavour
# where the stage alone would leave it more than 'late' ps after the aim at SS
proc trim_group {name insts want late {window {}}} {
  global flavour_delay
  set root [[lindex $insts end] getName]
  set now [sink_arrivals $root]
  lassign [fastest_change $insts] fastest_ss fastest_ff
  foreach {from to} {R L L SL} {
    if {[lindex $now 0] + $fastest_ss <= [lindex $want 0] + $late} break
    set swapped [tree_flavour $root $from $to]
    set before $now
    set now [sink_arrivals $root]
    puts [format "clock: tree of %s from %s to %s, %d buffers, from %.1f/%.1f ps to %.1f/%.1f ps at SS/FF" \
      $name $from $to $swapped {*}$before {*}$now]
  }

  # A tree that the builder made a level deeper than the stage was sized for
  # leaves the group late at either corner in every flavour; at FF that pads
  # every path into the group for hold. The chain's first cells are then
  # taken out, down to the root's own cell, and the arrivals are counted on
  # from the table.
  while {[llength $insts] > 1} {
    lassign [fastest_change $insts] fastest_ss fastest_ff
    if {[lindex $now 0] + $fastest_ss <= [lindex $want 0] + $late &&
        [lindex $now 1] + $fastest_ff <= [lindex $want 1] + $late} break
    set first [lindex $insts 0]
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$first getMaster] getName] -> family flavour
    lassign [dict get $flavour_delay $family $flavour] cut_ss cut_ff
    set first_name [$first getName]
    bypass_cell $first
    set insts [lrange $insts 1 end]
    set now [list [expr {[lindex $now 0] - $cut_ss}] [expr {[lindex $now 1] - $cut_ff}]]
    puts [format "clock: stage cell %s of %s taken out, arrivals now about %.1f/%.1f ps at SS/FF" $first_name $name {*}$now]
  }
  trim_stage $name $insts $now $want $window
}

# A strip group is judged, as the clock report does, by the registers placed
# in it, which may include a later set's few registers, so each stage aims
# its own registers off by the difference.
source flow/lib/clock_groups.tcl
set spans [partition_spans]
set placed {}
foreach inst [$db_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set group [clock_group [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}] $spans]
  set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK"]
  if {$pin eq "" || [get_name [get_property $pin clocks]] ne "clk"} continue
  dict lappend placed $group $pin
}
proc placed_arrivals {group} {
  global placed
  set sum_ss 0.0
  set sum_ff 0.0
  set pins [dict get $placed $group]
  foreach pin $pins {
    lassign [corner_arrivals $pin] ss ff
    set sum_ss [expr {$sum_ss + $ss}]
    set sum_ff [expr {$sum_ff + $ff}]
  }
  list [expr {$sum_ss / [llength $pins]}] [expr {$sum_ff / [llength $pins]}]
}

set insertion [dict get $targets insertion]
set after     [dict get $targets after]
set trimmed {}
foreach group {west south0 south1 south2 south3 north0 north1 north2 north3} {
  set insts [stage_insts clock_stage_$group]
  if {![llength $insts]} continue
  set part [expr {$group eq "west" ? 0 : [string index $group end]}]
  lassign [corner_arrivals [get_pins u_part$part/clk]] pin_ss pin_ff
  set want [list [expr {$pin_ss + [dict get $insertion SS] - [dict get $after SS]}] \
                 [expr {$pin_ff + [dict get $insertion FF] - [dict get $after FF]}]]
  set late [expr {$group eq "west" ? 8.0 : [dict get $after SS] + 12.0}]
  # The trim first keeps the partitions' registers within the release's
  # bounds after the strip's (-15 to +35 ps at SS, +17.6 at FF), with 4 to
  # 7 ps in hand for its own reading, which differs from the clock report's
  # by up to 4 ps, and only then aims at the target.
  set window [expr {$group eq "west" ? {} : {-8.0 30.0 12.0}}]
  if {$group ne "west" && [dict exists $placed $group]} {
    lassign [sink_arrivals [[lindex $insts end] getName]] root_ss root_ff
    lassign [placed_arrivals $group] place_ss place_ff
    set want [list [expr {[lindex $want 0] - ($place_ss - $root_ss)}] [expr {[lindex $want 1] - ($place_ff - $root_ff)}]]
    puts [format "clock: %s placed registers %+.1f/%+.1f ps from its root's" $group [expr {$place_ss - $root_ss}] [expr {$place_ff - $root_ff}]]
  }
  dict set trimmed $group [trim_group $group $insts $want $late $window]
}
# The later sets are measured after their groups' trims, which the timer
# has taken in, and their stages are fed from ahead of their groups' roots.
dict for {name entry} [dict get $targets later] {
  lassign [dict get $trimmed [dict get $entry parent]] parent_ss parent_ff
  lassign [dict get $entry by] by_ss by_ff
  trim_group $name [stage_insts clock_later_$name] [list [expr {$parent_ss + $by_ss}] [expr {$parent_ff + $by_ff}]] 8.0
}

# ==============================================================================
# Repair
# ==============================================================================

# Scan enable and other wide nets are mended for slew with the extracted
# wires, which the earlier stages only estimated.
repair_design -slew_margin 15
# The top keeps 20 ps of setup in hand. Its port paths are timed against
# the register nearest the mean arrival, which sign-off and flat timing pick
# from their own extraction, and one pick read a path from out_ready 10 ps
# shorter than this stage did.
repair_timing -setup -setup_margin 20
# The partitions' views read back within 0.5 ps of sign-off, so 3 ps of hold
# margin covers the rest; 6 ps padded about 200 more paths.
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental

# ==============================================================================
# Route and fill
# ==============================================================================

detailed_route -output_drc $build_dir/reports/eco_drc.rpt
fill_rows
global_connect
check_placement -verbose

check_supplies {VDD VSS} bumps
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco.electrical.rpt
write_timing_reports eco
report_reset_paths eco
save_stage eco
write_def $build_dir/final.def
