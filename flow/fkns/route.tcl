# ------------------------------------------------------------------------------
# route.tcl   Top-level routing, fill and final database
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/reset_paths.tcl
source flow/lib/fill.tcl
source flow/lib/outline.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
load_stage cts $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# ==============================================================================
# Spare cells
# ==============================================================================

# Clusters along the south and north strips and in the west column below its
# SRAMs, 1 % of the top's cells. At 30 um the top's share would give fewer
# cells to a cluster than it has kinds, so they stand about 90 um apart. They
# go in after the clock tree and the scan stitching, which a fixed flop would
# stop.
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set core     [$db_block getCoreArea]
set part_x0  Inf
set part_y0  Inf
set part_y1  -Inf
set sram_y0  Inf
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $partition} {
    set part_x0 [expr {min($part_x0, double([$box xMin]) / $dbu)}]
    set part_y0 [expr {min($part_y0, double([$box yMin]) / $dbu)}]
    set part_y1 [expr {max($part_y1, double([$box yMax]) / $dbu)}]
  } else {
    set sram_y0 [expr {min($sram_y0, double([$box yMin]) / $dbu)}]
  }
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

place_spare_clusters [list \
  [list $core_x0 $core_y0 $core_x1 $part_y0] \
  [list $core_x0 $part_y1 $core_x1 $core_y1] \
  [list $core_x0 $part_y0 [expr {$part_x0 - $partition_channel - 1.0}] [expr {$sram_y0 - 2.0}]]] 90.0 0.01

# ==============================================================================
# Global route and repair
# ==============================================================================

file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5

# Hold is repaired at the ECO stage alone, on the extracted wires. Repaired
# here on the global routes' estimate as well, the top took 2,099 hold
# buffers against 752, for the same hold slack at sign-off.
#
# Long nets to the partitions' pins stand outside the channels, so slew is
# mended with some margin.
repair_design -slew_margin 15
detailed_placement
global_route -congestion_iterations 50

# ==============================================================================
# Detailed route and fill
# ==============================================================================

detailed_route -output_drc $build_dir/reports/route_drc.rpt
fill_rows
global_connect
check_placement -verbose

check_supplies {VDD VSS} bumps
write_timing_reports route
report_reset_paths route
save_stage route
