# ------------------------------------------------------------------------------
# floorplan.tcl   Top outline, partitions, west column and scan swap
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/outline.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_kit_lef $macros
read_lef $part_dir/$partition.lef
read_verilog $build_dir/synth.v
link_design $block
read_sdc $::env(SDC)
read_kit_parasitics

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ==============================================================================
# Outline
# ==============================================================================

# The partitions stand in one row between the south and north strips, so the
# die is as tall as a partition and both strips. The die is four times as wide
# as it is tall, and the west column takes the width that the partitions and
# their channels leave.
set parts [lsort [lmap inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  $inst getName
}]]
if {[llength $parts] != 4} { error "expected four partitions, found $parts" }
set part_master [[$db_block findInst [lindex $parts 0]] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set die_margin  [expr {2 * $row_height}]
set core_height [expr {$part_height + 2 * $strip_height}]
set die_height  [expr {$core_height + 2 * $die_margin}]
set die_width   [snap_down [expr {$outline_ratio * $die_height}] $site_width]
set core_width  [snap_down [expr {$die_width - 2 * $die_margin}] $site_width]
set column_width [expr {$core_width - 4 * $part_width - 5 * $partition_channel}]
puts [format "die %.2f x %.2f um, partitions %.2f x %.2f um, west column %.2f um" \
  $die_width $die_height $part_width $part_height $column_width]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ==============================================================================
# Partitions
# ==============================================================================

# u_part0 to u_part3 stand west to east in R0, each a channel apart, with one
# channel between the last and the east edge. The profile broadcast runs from
# the west column through each in turn. Each corner stands on the common
# grid of the M4 to M7 tracks (0.192 um), so that the partitions' pins lie on
# the top's tracks too.
set track_grid 0.192
set row_y  [snap_up [expr {$die_margin + $strip_height}] $track_grid]
set part_x [expr {$die_margin + $column_width + $partition_channel}]
foreach name $parts {
  set part_x [snap_up $part_x $track_grid]
  place_macro -macro_name $name -location [list $part_x $row_y] -orientation R0 -exact
  [$db_block findInst $name] setPlacementStatus FIRM
  set part_x [expr {$part_x + $part_width + $partition_channel}]
}

# ==============================================================================
# West column
# ==============================================================================

# The two profile SRAMs stand as a mirrored pair at the north end of the
# column, their pins facing a shared channel. The APB, register, profile and
# memory-test logic lies below them, next to the west pins.
set profile_srams [lsort [lmap inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  $inst getName
}]]
if {[llength $profile_srams] != 2} { error "expected two profile SRAMs, found $profile_srams" }
set sram_master [[$db_block findInst [lindex $profile_srams 0]] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pair_width  [expr {2 * $sram_width + $sram_channel}]
if {$pair_width + 4 > $column_width} {
  error [format "the west column of %.2f um cannot hold the SRAM pair of %.2f um" $column_width $pair_width]
}
set sram_x [snap_down [expr {$die_margin + ($column_width - $pair_width) / 2}] $site_width]
set sram_y [snap_down [expr {$row_y + $part_height - $sram_height}] 0.048]
lassign $profile_srams west east
place_macro -macro_name $west -location [list $sram_x $sram_y] -orientation MY
place_macro -macro_name $east -location [list [expr {$sram_x + $sram_width + $sram_channel}] $sram_y] -orientation R0
foreach name $profile_srams { [$db_block findInst $name] setPlacementStatus FIRM }

# ==============================================================================
# Partition channels
# ==============================================================================

# The profile broadcast crosses each channel straight, one wire a pin, so the
# channels hold no logic. Each gets a placement blockage over the partitions'
# height, and the rows are taken out of it with their rails and the grid's
# vias. The rows of the west column are cut short at its channel, so that
# their end caps stay outside the blockage.
set channel_x [expr {[[[$db_block findInst [lindex $parts 0]] getBBox] xMin] - round($partition_channel * $dbu)}]
set channels {}
foreach name $parts {
  set box [[$db_block findInst $name] getBBox]
  lappend channels [list $channel_x [$box yMin] [$box xMin] [$box yMax]]
  set channel_x [$box xMax]
}
lappend channels [list $channel_x [$box yMin] [[$db_block getCoreArea] xMax] [$box yMax]]

cut_rows -halo_width_x 1.0 -halo_width_y 2.0 -row_min_width 6.0

# A channel between two partitions keeps one row at mid-height for the
# repeaters of the clock risers to the north strip: a riser of about 190 um
# at the default width needs one halfway. The row spans the 6.24 um between
# the partitions' 1 um halos, over the 6 um below which the taps drop a row,
# and the blockage is cut around it.
lassign [lindex $channels 0] x0 part_y0 x1 part_y1
set middle_y [expr {($part_y0 + $part_y1) / 2}]
set repeater_row_y {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && [$box yMax] > $middle_y} {
    set repeater_row_y [list [$box yMin] [$box yMax]]
    break
  }
}
if {$repeater_row_y eq {}} { error "no row at the partitions' mid-height" }
lassign $repeater_row_y row_y0 row_y1
set blocked {}
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if {$index == 0 || $index == [llength $channels] - 1} {
    lappend blocked $channel
  } else {
    lappend blocked [list $x0 $y0 $x1 $row_y0] [list $x0 $row_y1 $x1 $y1]
  }
  incr index
}
foreach box $blocked {
  odb::dbBlockage_create $db_block {*}$box
}

set removed 0
set shortened 0
foreach row [$db_block getRows] {
  set box [$row getBBox]
  foreach channel $blocked {
    lassign $channel x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {[$box xMin] < $x0} {
      set site  [$row getSite]
      set sites [expr {($x0 - [$box xMin]) / [$site getWidth]}]
      lassign [$row getOrigin] origin_x origin_y
      odb::dbRow_create $db_block [$row getName] $site $origin_x $origin_y \
        [$row getOrient] [$row getDirection] $sites [$row getSpacing]
      incr shortened
    } else {
      incr removed
    }
    odb::dbRow_destroy $row
    break
  }
}
set kept {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $row_y0} continue
  foreach channel [lrange $channels 1 end-1] {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      lappend kept [format "%.2f-%.2f" [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
}
if {[llength $kept] != [llength $channels] - 2} { error "repeater rows in the channels: $kept" }
puts "channels: [llength $channels] blocked, $removed row pieces removed, $shortened cut short"
puts [format "channels: repeater rows at y %.2f um, x %s um" [microns $row_y0] [join $kept {, }]]

# ==============================================================================
# Taps
# ==============================================================================

tapcell \
  -distance          25 \
  -row_min_width     6.0 \
  -tapcell_master    TAPCELL_ASAP7_75t_R \
  -endcap_master     TAPCELL_ASAP7_75t_R \
  -halo_width_x      1.0 \
  -halo_width_y      2.0

# ==============================================================================
# Scan flops
# ==============================================================================

swap_scan_flops [get_ports scan_en]

check_macros
save_stage floorplan
