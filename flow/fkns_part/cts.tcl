# ------------------------------------------------------------------------------
# cts.tcl   Partition clock distribution and timing repair
# ------------------------------------------------------------------------------

source flow/fkns_part/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

load_stage place $::env(SDC)
set_routing_layers -signal M2-M6 -clock M2-M6

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set period   [get_property [get_clocks clk] period]

proc add_cell {name master x y} {
  global db_block dbu
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL" || $inst eq ""} { error "cannot create $name" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_buffer {name master input x y} {
  global db_block
  set inst [add_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc centre_of {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ==============================================================================
# Geometry
# ==============================================================================

# The H-tree spans the logic area: the core below the SRAM row. The logic
# beside and between the SRAMs (about a fifth of the flops) is reached by the
# northern regions' own trees.
set core   [$db_block getCoreArea]
set srams  [lmap inst [$db_block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set area_x0 [expr {double([$core xMin]) / $dbu}]
set area_x1 [expr {double([$core xMax]) / $dbu}]
set area_y0 [expr {double([$core yMin]) / $dbu}]
set sram_y0 [tcl::mathfunc::min {*}[lmap inst $srams { expr {double([[$inst getBBox] yMin]) / $dbu} }]]
set area_y1 [expr {$sram_y0 - 1.0}]
lassign [centre_of [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set centre_x [expr {($area_x0 + $area_x1) / 2.0}]
set centre_y [expr {($area_y0 + $area_y1) / 2.0}]
set width    [expr {$area_x1 - $area_x0}]
set height   [expr {$area_y1 - $area_y0}]
puts [format "clock: pin %.2f %.2f um, logic area %.2f x %.2f um, centre %.2f %.2f um" \
  $pin_x $pin_y $width $height $centre_x $centre_y]

# ==============================================================================
# Sinks
# ==============================================================================

set clk_net [$db_block findNet clk]
set gates   {}
set sram_pins {}
set flop_pins {}
foreach iterm [$clk_net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend flop_pins $iterm
  }
}
puts "clock: [llength $flop_pins] ungated flops, [llength $gates] gates, [llength $sram_pins] SRAMs"
foreach iterm [$clk_net getITerms] { $iterm disconnect }

# ==============================================================================
# H-tree
# ==============================================================================

# A root at the pin drives a trunk up the middle to the centre of the logic
# area, and an H of two levels reaches the sixteen taps at the centres of a
# 4 x 4 grid of regions: 45.5 um across and 25.5 um along to the centres of
# the quadrants, and half that again to the taps, for the 182 x 102 um area.
# Every branch of the H has a cell of its own, four at the centre and four
# at each quadrant's centre, so that each net is one point-to-point wire of
# 71 um or 36 um and every tap sees the same wire and the same cells. One H
# net of all four branches (193 um) read 62 to 70 ps of slew at its ends at
# SS, over the limit. The cells are SLVT, since their delay counts on both
# sides of every path between the partition and the top, and SLVT slows 1.7
# times from FF to SS against 2.1 for RVT. A BUFx12f drives each 71 um
# branch and a BUFx8 each 36 um one; the next larger sizes cost about 5% of
# the clock network's power for 2 ps.
set root_cell     BUFx16f_ASAP7_75t_SL
set trunk_cell    BUFx12f_ASAP7_75t_SL
set quadrant_cell BUFx8_ASAP7_75t_SL
set tap_cell      BUFx12f_ASAP7_75t_SL
set root_net  [add_buffer clock_root $root_cell $clk_net $pin_x [expr {$pin_y + 1.0}]]
set tree_nets [list $root_net]
set tree_cells {clock_root}

# The four corners of an H about (x, y) with half spans (dx, dy)
proc h_corners {x y dx dy} {
  list [list sw [expr {$x - $dx}] [expr {$y - $dy}]] [list nw [expr {$x - $dx}] [expr {$y + $dy}]] \
       [list se [expr {$x + $dx}] [expr {$y - $dy}]] [list ne [expr {$x + $dx}] [expr {$y + $dy}]]
}

set taps {}
foreach quadrant [h_corners $centre_x $centre_y [expr {$width / 4.0}] [expr {$height / 4.0}]] {
  lassign $quadrant code x y
  set trunk_net [add_buffer clock_trunk_$code $trunk_cell $root_net $centre_x $centre_y]
  lappend tree_nets $trunk_net
  lappend tree_cells clock_trunk_$code
  dict set quadrants $code [list $trunk_net $x $y]
  foreach corner [h_corners $x $y [expr {$width / 8.0}] [expr {$height / 8.0}]] {
    lassign $corner sub tap_x tap_y
    set net [add_buffer clock_quadrant_$code$sub $quadrant_cell $trunk_net $x $y]
    lappend tree_nets $net
    lappend tree_cells clock_quadrant_$code$sub
    lappend taps [list $code$sub $net $tap_x $tap_y]
  }
}

# ==============================================================================
# Regions
# ==============================================================================

# Each flop joins the nearest tap. A region's ungated flops hang from the tap
# cell, and its flops behind each clock gate from a clone of that gate beside
# the tap, driven from the same quadrant cell, with the gate's own enables,
# so that gated and free registers of a region leave the H-tree alike.
proc nearest_tap {x y} {
  global taps
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap code net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $code
      set best_distance $distance
    }
  }
  return $best
}

proc tap_of {code} {
  global taps
  foreach tap $taps { if {[lindex $tap 0] eq $code} { return $tap } }
  error "no tap $code"
}

# The SRAM row leaves five columns of logic: one at each end and one in each
# pair's pin channel, up to 84 um tall. Each gets a tap of its own at its
# foot, driven by a cell at the centre of the quadrant below it, since a
# northern region's tree that also climbs a column came 60 to 90 ps later
# than the rest. The columns' cells hang from trunk cells of their own: with
# them on the northern quadrants' trunk nets, seven loads on 71 um read 60
# to 68 ps of slew at SS once routed.
set area_y_top [expr {double([$core yMax]) / $dbu}]
set edges [list $area_x0]
foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
  lappend edges [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
lappend edges $area_x1
set columns {}
set column_trunks {}
foreach {left right} $edges {
  if {$right - $left < 2.0} continue
  set x [expr {($left + $right) / 2.0}]
  set quadrant [expr {$x < $centre_x ? "nw" : "ne"}]
  lassign [dict get $quadrants $quadrant] trunk_net quadrant_x quadrant_y
  if {![dict exists $column_trunks $quadrant]} {
    set trunk_net [add_buffer clock_trunk_${quadrant}_columns $trunk_cell $root_net $centre_x $centre_y]
    lappend tree_nets $trunk_net
    lappend tree_cells clock_trunk_${quadrant}_columns
    dict set column_trunks $quadrant $trunk_net
  }
  set trunk_net [dict get $column_trunks $quadrant]
  lappend columns [list $left $right]
  set code column[llength $columns]
  set net [add_buffer clock_quadrant_$code $quadrant_cell $trunk_net $quadrant_x $quadrant_y]
  lappend tree_nets $net
  lappend tree_cells clock_quadrant_$code
  lappend taps [list $code $net $x [expr {$area_y1 - 1.5}]]
}
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064}
foreach net $tree_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "clock: H-tree of [llength $tree_cells] cells to [llength $taps] taps"
puts "clock: [llength $columns] logic columns in the SRAM row: [join [lmap column $columns { format {%.1f-%.1f} {*}$column }] {, }] um"

proc sink_tap {x y} {
  global columns area_y1
  if {$y > $area_y1} {
    set index 0
    foreach column $columns {
      incr index
      lassign $column left right
      if {$x >= $left - 1.0 && $x <= $right + 1.0} { return column$index }
    }
  }
  nearest_tap $x [expr {min($y, $area_y1)}]
}

set region_sinks {}
foreach iterm $flop_pins {
  lassign [centre_of [[$iterm getInst] getBBox]] x y
  dict lappend region_sinks [list [sink_tap $x $y] free] $iterm
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    dict lappend region_sinks [list [sink_tap $x $y] $gate] $iterm
  }
}

# A region with fewer than 100 flops of one kind is not worth a tree of its
# own: they join the nearest region within 50 um that has enough. Joined
# from farther, they made that region's tree 40 ps later.
set smallest 100
dict for {key members} $region_sinks {
  lassign $key code owner
  if {[llength $members] >= $smallest} continue
  lassign [tap_of $code] code net x y
  set best ""
  set best_distance 1e9
  dict for {other others} $region_sinks {
    lassign $other other_code other_owner
    if {$other_owner ne $owner || [llength $others] < $smallest} continue
    lassign [tap_of $other_code] other_code other_net other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance && $distance <= 50.0} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  dict set region_sinks $best [concat [dict get $region_sinks $best] $members]
  dict unset region_sinks $key
}

proc region_label {key} {
  lassign $key code owner part
  expr {$owner eq "free" ? "$code$part free" : "$code$part [$owner getName]"}
}

set gate_cell ICGx3_ASAP7_75t_SL
set local_roots {}
set gate_used {}
dict for {key members} $region_sinks {
  lassign $key code owner
  set part ""
  lassign [tap_of $code] code quadrant_net tap_x tap_y
  if {$owner eq "free"} {
    set net [add_buffer clock_tap_$code$part $tap_cell $quadrant_net $tap_x $tap_y]
    lappend tree_cells clock_tap_$code$part
  } else {
    set base [$owner getName]
    if {![dict exists $gate_used $base]} {
      set clone $owner
      dict set gate_used $base 1
      $clone setLocation [expr {round(($tap_x - 2.0) * $dbu)}] [expr {round($tap_y * $dbu)}]
      $clone swapMaster [[ord::get_db] findMaster $gate_cell]
      set net [[$clone findITerm GCLK] getNet]
      foreach iterm [$net getITerms] { if {[$iterm getInst] ne $clone} { $iterm disconnect } }
    } else {
      set clone [add_cell ${base}_$code$part $gate_cell [expr {$tap_x - 2.0}] $tap_y]
      foreach pin {ENA SE} { [$clone findITerm $pin] connect [[$owner findITerm $pin] getNet] }
      set net [odb::dbNet_create $db_block ${base}_$code${part}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
    }
    [$clone findITerm CLK] connect $quadrant_net
  }
  foreach iterm $members { $iterm disconnect; $iterm connect $net }
  dict set local_roots $key $net
  puts [format "clock: region %s, %d flops" [region_label $key] [llength $members]]
}

# A tap whose few flops joined a neighbour keeps no cell
foreach tap $taps {
  lassign $tap code net
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set name clock_quadrant_$code
  odb::dbInst_destroy [$db_block findInst $name]
  odb::dbNet_destroy $net
  set tree_cells [lsearch -all -inline -not -exact $tree_cells $name]
  set taps [lsearch -all -inline -not -index 0 -exact $taps $code]
  puts "clock: tap $code holds no region, its quadrant cell removed"
}

# ==============================================================================
# SRAM clocks
# ==============================================================================

# The SRAMs' clock pins lie at their top edge, 84 um above the logic area,
# in the pin channel that each mirrored pair shares, and load 25 fF each.
# Each pin takes a cell of its own beside it, both fed up the channel from a
# cell at its foot, which the column's quadrant cell drives as it drives the
# column's tap, through a repeater halfway up, since the 85 um from the
# foot read 65 to 71 ps of slew at SS once routed; one BUFx6f for a pair
# left 142 ps. The SRAMs' inputs
# need 50 ps of hold at every corner, so the pins arrive ahead of the
# registers that drive them, by about the registers' own local tree.
set sram_feed_cell  BUFx12f_ASAP7_75t_SL
set sram_stage_cell BUFx12f_ASAP7_75t_R
set sram_groups {}
foreach iterm $sram_pins {
  lassign [centre_of [$iterm getBBox]] x y
  set index 0
  set found ""
  foreach column $columns {
    incr index
    lassign $column left right
    if {$x >= $left - 1.0 && $x <= $right + 1.0} { set found column$index }
  }
  if {$found eq ""} { error "the clock pin of [[$iterm getInst] getName] faces no logic column" }
  dict lappend sram_groups $found $iterm
}
dict for {code pins} $sram_groups {
  lassign [tap_of $code] code quadrant_net x
  set top [tcl::mathfunc::min {*}[lmap iterm $pins { lindex [centre_of [$iterm getBBox]] 1 }]]
  set feed_net  [add_buffer clock_sram_feed_$code $sram_feed_cell $quadrant_net [expr {$x + 2.0}] [expr {$area_y1 - 1.5}]]
  set feed_net  [add_buffer clock_sram_riser_$code $sram_feed_cell $feed_net [expr {$x + 2.0}] [expr {($area_y1 + $top) / 2.0}]]
  lappend tree_cells clock_sram_feed_$code clock_sram_riser_$code
  foreach iterm $pins {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set name clock_sram_[string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    set stage_net [add_buffer $name $sram_stage_cell $feed_net [expr {($x + $pin_x) / 2.0}] [expr {$pin_y - 1.5}]]
    $iterm connect $stage_net
    lappend tree_cells $name
  }
  puts "clock: SRAMs [join [lmap iterm $pins { [$iterm getInst] getName }] {, }] from $code"
}

# ==============================================================================
# Local trees
# ==============================================================================

# The builder makes a tree on each tap's net and each clone's gated net
# alone, and leaves the H-tree as it stands. The clock-path slew limit is
# lifted while it builds: it holds every level to the limit by its placement
# estimate, which reads the longer nets 10 to 17 ps above their routed slew,
# and answers with more levels. The trees are LVT, which took the mean
# arrival about 30 ps earlier than RVT for about 0.03 mW of leakage, and aim
# at 55 ps, which left 475 tree cells against 599 at 50 ps; the leaves then
# read up to 57 ps once routed.
set_propagated_clock [all_clocks]
set_max_transition -clock_path 1000 [all_clocks]
global_connect
detailed_placement

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets  [lmap net [dict values $local_roots] { $net getName }] \
  -root_buf  BUFx12f_ASAP7_75t_L \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew  20 \
  -max_slew  55 \
  -no_timing

global_connect
detailed_placement


# ==============================================================================
# Trunk drivers
# ==============================================================================

# A local tree buffer whose loads pass 52 ps by the placement estimate
# becomes a BUFx16f, which has the same input load, so the
# levels above keep their slew. A gate clone whose tree's root the builder
# put far up a column becomes an ICGx5 for the same reason.
estimate_parasitics -placement
proc worst_load_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set worst  0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
foreach buffer [get_cells -quiet clkbuf_*] {
  set worst [worst_load_slew $buffer]
  if {$worst > 52.0} {
    puts "clock tree: [get_full_name $buffer] [format %.1f $worst] ps at its loads, now BUFx16f_ASAP7_75t_R"
    replace_cell $buffer BUFx16f_ASAP7_75t_R
  }
}
foreach gate [get_cells -quiet -filter "ref_name == $gate_cell" *] {
  set worst [worst_load_slew $gate]
  if {$worst > 50.0} {
    puts "clock tree: [get_full_name $gate] [format %.1f $worst] ps at its loads, now ICGx5_ASAP7_75t_SL"
    replace_cell $gate ICGx5_ASAP7_75t_SL
  }
}

# ==============================================================================
# Region balance
# ==============================================================================

# The regions' trees differ with their size and shape: the columns' trees
# climb up to 84 um and come latest. A region whose flops arrive more than
# 30 ps before the latest large region at SS, or more than 15 ps before it at
# FF, is delayed at its root by an SLVT BUFx2 (about 12 ps at SS, 10 at FF)
# at a time. Balanced at SS alone with RVT cells, which slow twice as much
# from FF to SS, the regions spread over 25 ps at FF, where hold is timed,
# and the register nearest the mean moved between corners.
proc region_flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins [get_pins "[string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK"]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[region_flop_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc region_arrival {net} {
  set late 0.0
  set early 0.0
  set pins [region_flop_pins $net]
  foreach pin $pins {
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}] [llength $pins]
}


proc root_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  error "no driver on [$net getName]"
}

set pad_cell BUFx2_ASAP7_75t_SL
set balance_fast 1
set pad_index 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latest 0.0
  set latest_early 0.0
  dict for {key net} $local_roots {
    lassign [region_arrival $net] late early count
    dict set arrivals $key [list $late $early $count]
    if {$count >= 100} {
      set latest [expr {max($latest, $late)}]
      set latest_early [expr {max($latest_early, $early)}]
    }
  }
  set window [expr {$latest - 20.0}]
  set window_early [expr {$latest_early - 10.0}]
  set padded 0
  dict for {key net} $local_roots {
    lassign [dict get $arrivals $key] late early count
    if {$late >= $window - 10.0 && ($balance_fast == 0 || $early >= $window_early - 5.0)} continue
    set input [root_input $net]
    lassign [[$input getInst] getLocation] x y
    set name clock_pad_$pad_index
    set pad_net [add_buffer $name $pad_cell [$input getNet] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $input disconnect
    $input connect $pad_net
    lappend tree_cells $name
    incr pad_index
    incr padded
  }
  puts [format "clock: balance round %d, latest large region %.1f ps at SS, %d roots delayed" $round $latest $padded]
  if {!$padded} break
}
foreach name $tree_cells { set_dont_touch [get_cells $name] }
estimate_parasitics -placement
dict for {key net} $local_roots {
  lassign [region_arrival $net] late early count
  puts [format "clock: region %-28s %5d flops, SS %.1f ps, FF %.1f ps" [region_label $key] $count $late $early]
}
global_connect
detailed_placement

# The port budgets count from the register nearest the mean arrival of the
# tree that now stands, picked with the wires, so the constraints are read
# again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Scan order
# ==============================================================================

# The chains are stitched again in the order of the built tree, before hold
# repair, so that each link joins flops on one leaf or on sibling leaves and
# needs no hold buffer. The new links are then buffered for slew.
estimate_parasitics -placement
restitch_scan_chains clk {0 1 2 3}
estimate_parasitics -placement
repair_design
detailed_placement

# ==============================================================================
# Repair
# ==============================================================================

# Hold keeps 6 ps in hand, which the partition loses when it is timed flat in
# the top.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# The free mode leaves scan_en untimed, so its endpoints are not checked
# here; each mode's own constraints are checked at sign-off.
estimate_parasitics -placement
check_supplies {VDD VSS}

write_timing_reports cts
save_stage cts
