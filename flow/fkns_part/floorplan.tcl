# ------------------------------------------------------------------------------
# floorplan.tcl   Partition outline, SRAM row, taps and scan swap
# ------------------------------------------------------------------------------

source flow/fkns_part/setup.tcl
source flow/lib/outline.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_kit_lef $macros
read_verilog $build_dir/synth.v
link_design $block
read_sdc $::env(SDC)
read_kit_parasitics

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ==============================================================================
# Core size
# ==============================================================================

# The core holds the standard cells, with every flop counted at the size of
# its scan twin, and the six SRAMs at the starting utilization. Its width gives
# the top its outline, and the height follows.
set cell_area  0.0
set sram_area  0.0
set srams      {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + [scan_twin_area $master $area]}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $start_utilization}]

set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_row    [expr {6 * $sram_width + 3 * $sram_channel}]

set core_width  [snap_up [expr {max([partition_width $core_area], $sram_row)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
puts [format "core %.2f x %.2f um: cells %.1f um2, SRAMs %.1f um2" \
  $core_width $core_height $cell_area $sram_area]

# Two rows of margin between core and die keep the end caps clear of the
# neighbouring partition.
set die_margin [expr {2 * $row_height}]
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ==============================================================================
# SRAM row
# ==============================================================================

# Three mirrored pairs stand along the north edge. Each pair turns its pins,
# which the LEF puts on the west edge, into one shared channel: the west SRAM
# is mirrored (MY) and the east one is not. The noise SRAMs form the middle
# pair, under which the gain unit sits, and the two tile buffers the outer
# ones. The width that the outline adds to the row is left at both ends for
# logic.
set sram_names [lsort [lmap inst $srams { $inst getName }]]
set noise      [lsearch -all -inline $sram_names *noise*]
set buffers    [lsearch -all -inline -not $sram_names *noise*]
if {[llength $noise] != 2 || [llength $buffers] != 4} {
  error "expected two noise SRAMs and four tile-buffer SRAMs, found $sram_names"
}
set row_order [concat [lrange $buffers 0 1] $noise [lrange $buffers 2 3]]

set row_end   [expr {($core_width - $sram_row) / 2}]
# The row's bottom edge is kept on the 48 nm grid of the M4 tracks, so that
# the SRAM pins lie on tracks.
set sram_y    [snap_down [expr {$die_margin + $core_height - $sram_height}] 0.048]
set pair_x    [expr {$die_margin + $row_end}]
foreach {west east} $row_order {
  set east_x [expr {$pair_x + $sram_width + $sram_channel}]
  place_macro -macro_name $west -location [list $pair_x $sram_y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $sram_y] -orientation R0
  set pair_x [expr {$east_x + $sram_width}]
}
foreach inst $srams { $inst setPlacementStatus FIRM }

# ==============================================================================
# Taps
# ==============================================================================

# Row pieces narrower than 6 um beside the SRAMs are dropped. The channels'
# rows, about 10 um wide, keep an end cap, which is a tap, at each end.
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
