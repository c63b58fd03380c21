# ------------------------------------------------------------------------------
# cts.tcl   Top-level clock distribution and timing repair
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/reset_paths.tcl
source flow/lib/scan.tcl
source flow/lib/clock_groups.tcl

load_stage place $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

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

proc centre_x {box} {
  global dbu
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# ==============================================================================
# Geometry
# ==============================================================================

# Every place is taken from the partitions and pins in the database. The
# trunk runs along the lower third of the south strip and the stages of the
# groups stand in its upper third, so that the groups' own trees, which fan
# out from the stages along the strip, keep off the trunk's tracks: with both
# in the middle the router took one side's trunk round them, and its pins
# arrived 16 ps after the other side's. The north taps stand in the middle of
# the north strip.
set spans      [partition_spans]
set south_edge [lindex $spans 0 3]
set north_edge [lindex $spans 0 4]
set die_top    [expr {double([[$db_block getDieArea] yMax]) / $dbu}]
set south_y    [expr {$south_edge * 0.3}]
set stage_y    [expr {$south_edge * 0.7}]
set north_y    [expr {($north_edge + $die_top) / 2.0}]
set riser_top  [expr {$north_edge + ($die_top - $north_edge) * 0.2}]
set riser_foot $stage_y
set clk_x      [centre_x [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]]

set pin_x {}
foreach span $spans {
  lappend pin_x [centre_x [[[$db_block findInst [lindex $span 0]] findITerm clk] getBBox]]
}
lassign $pin_x pin0 pin1 pin2 pin3
set root_x   [expr {($pin0 + $pin1 + $pin2 + $pin3) / 4.0}]
set branch_x [list [expr {($pin0 + $pin1) / 2.0}] [expr {($pin2 + $pin3) / 2.0}]]
set repeat_x [list [expr {($root_x + [lindex $branch_x 0]) / 2.0}] [expr {($root_x + [lindex $branch_x 1]) / 2.0}]]
puts [format "clock: pin %.2f, root %.2f, branches %.2f %.2f, partition pins %.2f %.2f %.2f %.2f um" \
  $clk_x $root_x {*}$branch_x {*}$pin_x]

# ==============================================================================
# Sinks and groups
# ==============================================================================

set clk_net [$db_block findNet clk]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "fkns_part"} { lappend sinks $iterm }
}
set groups [clock_groups $sinks]
foreach iterm [$clk_net getITerms] { $iterm disconnect }

# A clock gate whose registers lie in several groups is cloned once for each
# other group, so that no group's tree reaches into another's: the input
# stream's window gate clocks registers under both middle partitions, each of
# the output stream's gates registers over both, and the memory test's gate
# in the west column a few beside the partitions. A clone takes the same
# enables.
proc inst_group {inst} {
  global dbu spans
  set box [$inst getBBox]
  clock_group [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $spans
}
dict for {group members} $groups {
  foreach iterm $members {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set by_group {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] eq $gate} continue
      dict lappend by_group [inst_group [$load getInst]] $load
    }
    dict for {other loads} $by_group {
      if {$other eq $group} continue
      set x 0.0
      set y 0.0
      foreach load $loads {
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $loads]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $loads]}]
      }
      set clone [add_cell "[$gate getName]_$other" [[$gate getMaster] getName] $x $y]
      foreach pin {ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set gated [odb::dbNet_create $db_block "[$gate getName]_${other}_gclk"]
      $gated setSigType CLOCK
      [$clone findITerm GCLK] connect $gated
      foreach load $loads { $load disconnect; $load connect $gated }
      dict lappend groups $other [$clone findITerm CLK]
      puts "clock: gate [$gate getName] cloned for [llength $loads] registers in $other"
    }
  }
}

# The gates drive subtrees of 20 to 730 registers, and at x1 their delay at
# SS set the latency of every group they sit in, since the ungated registers
# are balanced to them. They are taken to x3.
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  }
}

# ==============================================================================
# Later registers
# ==============================================================================

# Three sets of registers are clocked later than the group they lie in, each
# from a root of its own beside its group's root, whose tree is built alone;
# the reasons stand with their stages below. A set that lies in several
# groups gets a delayed root in each that holds twenty of its registers or
# more, and its few registers elsewhere join its largest part: eleven of the
# register unit's beside the first partition, on a root of their own, left
# the strip there 6 ps later than its stage aimed at.
set later_patterns {
  profile {u_profile_run.* u_profile.prof_data*}
  skid    {u_ingress.skid_entry*}
  regs    {u_regs.*}
}
set later {}
dict for {group members} $groups {
  set kept {}
  foreach iterm $members {
    set inst [$iterm getInst]
    set tag ""
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict for {name patterns} $later_patterns {
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]]} { set tag $name }
        }
      }
    }
    if {$tag eq ""} {
      lappend kept $iterm
    } else {
      dict lappend later $tag $group $iterm
    }
  }
  dict set groups $group $kept
}
set later_groups {}
set later_members {}
dict for {tag entries} $later {
  set by_group {}
  foreach {group iterm} $entries { dict lappend by_group $group $iterm }
  set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} -decreasing $by_group] 0]
  dict for {group members} $by_group {
    set parent [expr {[llength $members] >= 20 ? $group : $largest}]
    dict set later_groups ${parent}_$tag [list parent $parent tag $tag]
    dict lappend later_members ${parent}_$tag {*}$members
  }
}

# ==============================================================================
# Matched trunk
# ==============================================================================

# The clk pin feeds the root over the short run along the south strip. The
# root stands at the mean x of the four partition clock pins, a branch cell
# in each channel between a pair of partitions with a repeater halfway, and a
# pin cell at each partition pin, so that every pin sees the same cells and
# the same lengths of wire: root to repeater and repeater to branch about
# 95 um each, branch to pin 95 um, on M4 and M6 at twice the spacing. No
# segment is longer than 95 um, which keeps the far-end slew within the
# limit. The cells are SLVT BUFx16f, since the time from the root to the pins
# counts twice in the non-common clock delay between a partition and the
# input and output streams' registers, which part from it at the root.
set trunk_cell BUFx16f_ASAP7_75t_SL

# Each partition pin is fed through one delay cell beside its pin cell. The
# partitions' registers come 218 ps after their pin at SS, and the north
# strip over the second partition, behind its riser and a tree of about
# 1,150 registers, about 230 ps after the pin cell even at the shortest
# stage; the cell brings the partitions' registers in reach of it.
set pin_delay_cell BUFx2_ASAP7_75t_SL
set root_net [add_buffer clock_root $trunk_cell $clk_net $root_x $south_y]
set trunk_nets [list $root_net]
foreach side {0 1} {
  set repeat_net [add_buffer clock_repeat_$side $trunk_cell $root_net [lindex $repeat_x $side] $south_y]
  set branch_net [add_buffer clock_branch_$side $trunk_cell $repeat_net [lindex $branch_x $side] $south_y]
  dict set branch_nets $side $branch_net
  lappend trunk_nets $repeat_net $branch_net
  foreach part [expr {$side ? {2 3} : {0 1}}] {
    set pin_net [add_buffer clock_pin_$part $trunk_cell $branch_net [lindex $pin_x $part] $south_y]
    set delay_net [add_buffer clock_pin_delay_$part $pin_delay_cell $pin_net [lindex $pin_x $part] [expr {$south_y + 1.0}]]
    [[$db_block findInst u_part$part] findITerm clk] connect $delay_net
    dict set pin_nets $part $pin_net
    lappend trunk_nets $pin_net
  }
}
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# ==============================================================================
# Risers
# ==============================================================================

# Each partition's pin cell drives a riser driver beside it, and the riser
# runs along the upper third of the south strip, off the trunk's tracks, to
# the foot of a channel and up it to the north strip over the partition.
# Every pin cell thus drives the same load: the partition pin, its south
# strip's stage and the riser driver, all within a few um, and the driver of
# a partition with no registers over it stands as a load alone. Each riser
# goes up the channel at its partition's end nearer the die's centre, where
# the output stream's registers gather, so that the north groups' trees start
# beside most of their registers; the second and third partitions' risers
# share their channel 4 um apart.
#
# The wires are at the default width, the only one that sign-off's extractor
# reads as drawn, with twice the spacing. A riser of about 290 um would leave
# far over the clock-path limit at its end, so it is cut at the foot of the
# channel and at the row that each channel keeps at mid-height: SLVT BUFx12f
# at each cut, each driving at most about 100 um (about 1.2 kohm and 15 fF on
# M7), which leaves at most 43 ps at the far ends at SS. The repeaters in the
# channels are fixed, so that detailed placement leaves them there.
set channel [expr {[lindex $spans 1 1] - [lindex $spans 0 2]}]
set riser_cell BUFx12f_ASAP7_75t_SL
set riser_master [[ord::get_db] findMaster $riser_cell]
proc channel_row {x} {
  global db_block dbu spans
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    if {$y < [lindex $spans 0 3] || $y > [lindex $spans 0 4]} continue
    if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} { return $row }
  }
  error "no row in the channel at x $x um"
}
set channel_risers {}
set die_centre [expr {([[$db_block getDieArea] xMin] + [[$db_block getDieArea] xMax]) / 2.0 / $dbu}]
foreach part {0 1 2 3} {
  lassign [lindex $spans $part] name x0 x1
  if {($x0 + $x1) / 2.0 < $die_centre} {
    set x [expr {$x1 + $channel / 2.0}]
  } else {
    set x [expr {$x0 - $channel / 2.0}]
  }
  dict set riser_x $part $x
  dict lappend channel_risers [format %.0f $x] $part
}
dict for {centre parts} $channel_risers {
  if {[llength $parts] < 2} continue
  foreach part $parts offset {-2.0 2.0} { dict set riser_x $part [expr {[dict get $riser_x $part] + $offset}] }
}

foreach part {0 1 2 3} {
  set x [dict get $riser_x $part]
  set pin [lindex $pin_x $part]
  if {![dict exists $groups north$part]} {
    set inst [add_cell clock_riser_$part $riser_cell $pin $riser_foot]
    [$inst findITerm A] connect [dict get $pin_nets $part]
    set_dont_touch [get_cells clock_riser_$part]
    puts [format "clock: riser %d stands as a load, no registers above its partition" $part]
    continue
  }
  set along [add_buffer clock_riser_$part $riser_cell [dict get $pin_nets $part] $pin $riser_foot]
  set lower [add_buffer clock_riser_foot_$part $riser_cell $along $x $riser_foot]

  set row  [channel_row $x]
  set site [expr {[[$row getSite] getWidth] / double($dbu)}]
  set repeater_x [expr {round(($x - [$riser_master getWidth] / 2.0 / $dbu) / $site) * $site}]
  set repeater_y [expr {[[$row getBBox] yMin] / double($dbu)}]
  set upper [add_buffer clock_riser_repeat_$part $riser_cell $lower $repeater_x $repeater_y]
  set repeater [$db_block findInst clock_riser_repeat_$part]
  $repeater setOrient [$row getOrient]
  $repeater setPlacementStatus FIRM
  foreach net [list $along $lower $upper] { assign_ndr -ndr clock_trunk -net [$net getName] }
  dict set riser_nets $part $upper
  puts [format "clock: riser %d at %.2f um, repeater at (%.2f, %.2f) um" $part $x $repeater_x $repeater_y]
}

# ==============================================================================
# Group stages
# ==============================================================================

# Each group's registers must arrive when the partitions' registers do, the
# partition's own insertion delay after its pin, and no later at FF, where
# the partitions' minimum input delays rest on the top's launch. The stages
# are sized for the insertion delay below, the mean of the partition's
# registers at SS and FF (from its clock report), behind the delay cell at
# each partition pin. The partition's tree slows 1.51 times from FF to SS
# and a strip's stage and tree about 1.75 times, so the partitions' registers
# are aimed 5 ps before the strips' at SS and 8 ps after them at FF, within
# -15 to +35 ps at SS and at most +17.6 ps at FF.
set partition_insertion {SS 218.1 FF 144.3}
set partition_after     {SS -5.0 FF 8.0}

# Delay of a stage cell driving the next, and of each group from its partition
# pin to its registers less its stage, at SS and FF (ps): the riser for the
# north groups, the local tree for every group. They were measured by the
# ECO stage's trim on an earlier layout of this flow; a tree built anew can
# come 30 ps off, which the ECO stage trims.
set cell_delay {
  BUFx2_ASAP7_75t_R  {23.7 12.1}
  BUFx2_ASAP7_75t_L  {19.1 10.7}
  BUFx2_ASAP7_75t_SL {14.9  8.9}
  BUFx6f_ASAP7_75t_R  {27.0 15.0}
  BUFx6f_ASAP7_75t_L  {21.0 12.7}
  BUFx6f_ASAP7_75t_SL {17.0 10.8}
}
set group_offset {
  west   {248.7 154.1}
  south0 { 78.9  40.6}
  south1 {157.1  83.0}
  south2 {126.7  65.8}
  south3 { 58.7  29.1}
  north0 {169.0 112.2}
  north1 {219.7 146.9}
  north2 {200.6 130.5}
  north3 {200.6 130.5}
}

# The cells whose delay comes nearest the need at both corners: a chain of
# BUFx2, the smallest buffer that the scan order's walk of the tree follows,
# and a BUFx6f at its end. That one drives the wire to the root of the
# group's tree, which the builder puts among the group's registers up to
# 80 um away, and a BUFx4 there left 59 ps at SS. An RVT chain slows about
# 1.9 times from FF to SS and an SLVT one about 1.6 times, so the mix of
# flavours sets the ratio and the count the sum. LVT cells are preferred, so
# that the trim on the extracted layout (eco.tcl) can move a stage either way,
# and the low ratio that the partition's tree asks for is met with SLVT.
proc stage_cells {name need_ss need_ff} {
  global cell_delay
  set best {}
  for {set total 0} {$total <= 14} {incr total} {
    for {set slow 0} {$slow <= $total} {incr slow} {
      for {set fast 0} {$slow + $fast <= $total} {incr fast} {
        set chain [concat [lrepeat $slow BUFx2_ASAP7_75t_R] [lrepeat [expr {$total - $slow - $fast}] BUFx2_ASAP7_75t_L] \
                          [lrepeat $fast BUFx2_ASAP7_75t_SL]]
        foreach last {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL} {
          set cells [concat $chain [list $last]]
          set delay_ss 0.0
          set delay_ff 0.0
          set penalty 0.0
          foreach cell $cells {
            lassign [dict get $cell_delay $cell] ss ff
            set delay_ss [expr {$delay_ss + $ss}]
            set delay_ff [expr {$delay_ff + $ff}]
            set penalty [expr {$penalty + ([string match *_L $cell] ? 1.0 : 2.0)}]
          }
          set miss_ss [expr {$delay_ss - $need_ss}]
          set miss_ff [expr {$delay_ff - $need_ff}]
          set cost [expr {max(abs($miss_ss), 2.0 * abs($miss_ff)) + $penalty}]
          if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $cells $miss_ss $miss_ff] }
        }
      }
    }
  }
  lassign $best cost cells miss_ss miss_ff
  puts [format "clock: stage of %s needs %.1f/%.1f ps at SS/FF, %s misses by %+.1f/%+.1f ps" \
    $name $need_ss $need_ff [join $cells { }] $miss_ss $miss_ff]
  return $cells
}

proc group_stage {group} {
  global partition_insertion partition_after group_offset cell_delay pin_delay_cell
  lassign [dict get $group_offset $group] offset_ss offset_ff
  lassign [dict get $cell_delay $pin_delay_cell] pin_ss pin_ff
  stage_cells $group \
    [expr {[dict get $partition_insertion SS] + $pin_ss - [dict get $partition_after SS] - $offset_ss}] \
    [expr {[dict get $partition_insertion FF] + $pin_ff - [dict get $partition_after FF] - $offset_ff}]
}

# group: tap net, place of the stage
set taps {}
foreach part {0 1 2 3} {
  dict set taps south$part [list [dict get $pin_nets $part] [lindex $pin_x $part] $stage_y]
}

# The north strip over each partition is a group at the top of its riser.
dict for {part net} $riser_nets {
  dict set taps north$part [list $net [dict get $riser_x $part] $riser_top]
}

# The west column's tree is the deepest (about 1,200 registers, both profile
# SRAMs and the memory test's gate over 180 um), so it leaves the trunk at
# the first partition's pin cell, the nearest point, through a feed cell
# beside it that drives the 100 um to the column's edge and keeps that wire
# off the pin cell's load.
set west_x [expr {[lindex $spans 0 1] - $channel}]
set west_net [add_buffer clock_west_feed $riser_cell [dict get $pin_nets 0] [lindex $pin_x 0] $stage_y]
assign_ndr -ndr clock_trunk -net [$west_net getName]
dict set taps west [list $west_net $west_x $stage_y]

set group_roots {}
set group_cells {}
dict for {group members} $groups {
  if {![llength $members]} continue
  lassign [dict get $taps $group] net x y
  set cells [group_stage $group]
  dict set group_cells $group $cells
  set index 0
  foreach cell $cells {
    set root clock_stage_${group}_$index
    set net [add_buffer $root $cell $net $x $y]
    incr index
  }
  foreach iterm $members { $iterm connect $net }
  dict set group_roots $group $root
  puts "clock: group $group, [llength $members] sinks, stage [join $cells { }]"
}

# The later registers' roots stand beside their group's root, fed from the
# net that feeds the group's root, so that their trees are built alone and
# not hung from the group's leaves. Each set's tree is shallower than its
# group's, so its stage is the lateness wanted, plus the delay of the group's
# root cell, plus the difference of the two trees as measured on the layout:
# - profile: the broadcast leaves the top for the first partition through one
#   register stage beside it, and its clock-to-output alone reaches the
#   partition's pins before the partition's registers can hold without
#   padding. That stage and the profile registers that feed it come about
#   45 ps later at FF, so that the broadcast leaves later and the partition's
#   own budget carries the difference, as flat timing shows. The path between
#   the two groups keeps its skew, and the profile registers capture from the
#   SRAMs, whose clock-to-output is long.
# - skid: the input stream's skid registers capture from the ports at the
#   input budget, with 132 ps of setup on their own paths out and 66 ps of
#   hold at FF. Flat timing of both levels read their port paths 10 ps short
#   against the register that it takes for the mean arrival, so they come
#   about 20 ps later at SS, within sign-off's 47 ps from the mean for port
#   registers.
# - regs: the west column's registers arrive about 50 ps before the top's
#   mean at SS, and the register unit's port registers (its power-shift,
#   read-word and profile write-data registers by turns) came 54 to 58 ps
#   early against the same 47 ps, so the unit comes about 35 ps later at SS.
#   Raising the column's stage instead moved the budgets' reference register
#   into the column and took 6 ps of setup from the input stream's paths.
set later_by {
  profile {85.0 45.0}
  skid    {20.0 10.0}
  regs    {35.0 17.0}
}

# Local tree of each group less that of its later set, at SS and FF (ps),
# measured as above
set later_tree {
  west_profile { 72.6 43.8}
  west_regs    { 82.9 45.0}
  south1_skid  {144.8 79.6}
}

# Delay of a list of stage cells at SS or FF
proc stage_delay {cells corner} {
  global cell_delay
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [lindex [dict get $cell_delay $cell] [expr {$corner eq "SS" ? 0 : 1}]]}]
  }
  return $delay
}

dict for {name entry} $later_groups {
  set parent [dict get $entry parent]
  set tag    [dict get $entry tag]
  if {![dict exists $group_cells $parent]} { error "later group $name has no group $parent" }
  lassign [dict get $taps $parent] tap x y
  set parent_root [$db_block findInst [dict get $group_roots $parent]]
  set net [[$parent_root findITerm A] getNet]
  lassign [dict get $later_by $tag] by_ss by_ff
  lassign [expr {[dict exists $later_tree $name] ? [dict get $later_tree $name] : {0.0 0.0}}] tree_ss tree_ff
  set root_cell [lrange [dict get $group_cells $parent] end end]
  set cells [stage_cells $name \
    [expr {$by_ss + [stage_delay $root_cell SS] + $tree_ss}] \
    [expr {$by_ff + [stage_delay $root_cell FF] + $tree_ff}]]
  set index 0
  foreach cell $cells {
    set root clock_later_${name}_$index
    set net [add_buffer $root $cell $net $x $y]
    incr index
  }
  set members [dict get $later_members $name]
  foreach iterm $members { $iterm connect $net }
  dict set group_roots $name $root
  puts "clock: later group $name, [llength $members] sinks, stage [join $cells { }]"
}

# The targets travel with the database to the ECO stage, which trims each
# stage on the extracted layout.
set later_targets {}
dict for {name entry} $later_groups {
  dict set later_targets $name [list parent [dict get $entry parent] by [dict get $later_by [dict get $entry tag]]]
}
odb::dbStringProperty_create $db_block clock_stage_targets \
  [list insertion $partition_insertion after $partition_after later $later_targets]

# ==============================================================================
# Local trees
# ==============================================================================

# Each group's tree is built from its own root alone. clk is taken off for
# the build and each root carries a clock of its own, unrelated to the
# others, so that the builder neither buffers the trunk again nor delays one
# group to suit another; it builds without timing, so that its latency
# follows the group's place and size alone.
delete_clock [get_clocks clk]
set group_clocks {}
dict for {group root} $group_roots {
  create_clock -name clock_$group -period $period [get_pins $root/Y]
  lappend group_clocks -group clock_$group
}
set_clock_groups -asynchronous -name clock_build {*}$group_clocks
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# The trees leave BUFx12f out: with it the groups' trees drew 0.10 mW more
# at SS, and the later trim brings a group whose tree comes late back in time.
# They are LVT, whose ratio from FF to SS (about 1.8) is nearer the
# partition's than RVT's; with RVT trees no stage could meet both corners.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf  BUFx12f_ASAP7_75t_L \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew  30 \
  -max_slew  50 \
  -no_tree_balance \
  -no_timing

unset_clock_groups -asynchronous -name clock_build
dict for {group root} $group_roots { delete_clock [get_clocks clock_$group] }

# Without balancing, the builder can hang a strip group's whole tree from its
# root buffer through one lone buffer, a level without fanout that cost
# north1 about 40 ps at SS on one layout, beyond what the ECO stage's trim
# can take back. Such a buffer is taken out, and its loads hang from the
# root buffer.
dict for {group root} $group_roots {
  if {![regexp {^(south|north)[0-3]$} $group]} continue
  set loads [lmap iterm [[[[$db_block findInst $root] findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set top [[lindex $loads 0] getInst]
  set top_net [[$top findITerm Y] getNet]
  set below [lmap iterm [$top_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $below] != 1} continue
  set lone [[lindex $below 0] getInst]
  if {![string match BUF* [[$lone getMaster] getName]]} continue
  set lone_name [$lone getName]
  set lone_net [[$lone findITerm Y] getNet]
  set moved [lmap iterm [$lone_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  foreach iterm $moved { $iterm disconnect; $iterm connect $top_net }
  [$lone findITerm A] disconnect
  odb::dbInst_destroy $lone
  odb::dbNet_destroy $lone_net
  puts "clock: lone buffer $lone_name of $group taken out, [llength $moved] loads moved to [$top getName]"
}

global_connect
detailed_placement

# The port budgets count from the mean arrival of the tree that now stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Scan order
# ==============================================================================

# The chains are stitched again in the order of the built tree, before hold
# repair, so that each link joins flops on one leaf or on sibling leaves and
# needs no hold buffer. The new links are then buffered for slew.
estimate_parasitics -placement
restitch_scan_chains clk  {16 17 18}
restitch_scan_chains pclk {19}
estimate_parasitics -placement
repair_design
detailed_placement

# ==============================================================================
# Repair
# ==============================================================================

# Hold is repaired at the ECO stage alone, after the trim. Repaired here as
# well, it padded paths into groups whose trees the trim then took 25 to 40
# ps earlier, and the top took 454 hold buffers against 295.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# The free mode leaves scan_en untimed, so its endpoints are not checked
# here; each mode's own constraints are checked at sign-off.
estimate_parasitics -placement
check_supplies {VDD VSS} bumps

write_timing_reports cts
report_reset_paths cts
save_stage cts
