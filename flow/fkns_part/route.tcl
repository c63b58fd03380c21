# ------------------------------------------------------------------------------
# route.tcl   Partition routing, fill and final database
# ------------------------------------------------------------------------------

source flow/fkns_part/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
load_stage cts $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

# ==============================================================================
# Spare cells
# ==============================================================================

# One cluster about every 30 um over the logic south of the SRAM row and
# beside the row's ends, 1 % of the cells in all. They go in after the clock
# tree and the scan stitching: a fixed flop at the clock tree stage stops the
# tree builder.
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set core     [$db_block getCoreArea]
set sram_x0  Inf
set sram_x1  -Inf
set sram_y0  Inf
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sram_x0 [expr {min($sram_x0, double([$box xMin]) / $dbu)}]
  set sram_x1 [expr {max($sram_x1, double([$box xMax]) / $dbu)}]
  set sram_y0 [expr {min($sram_y0, double([$box yMin]) / $dbu)}]
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Boxes keep the SRAMs' halo of 1 um east and west and 2 um south
place_spare_clusters [list \
  [list $core_x0 $core_y0 $core_x1 [expr {$sram_y0 - 2.0}]] \
  [list $core_x0 $sram_y0 [expr {$sram_x0 - 1.0}] $core_y1] \
  [list [expr {$sram_x1 + 1.0}] $sram_y0 $core_x1 $core_y1]] 30.0 0.01

# ==============================================================================
# Global route and repair
# ==============================================================================

file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean arrival, which
# is picked with the wires, so the constraints are read again. Hold is left
# to the ECO stage's extracted wires: this estimate reads the H-tree's long
# nets about twice as slow as they extract, and its hold repair padded some
# 1,300 endpoints that meet hold once routed.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 5
detailed_placement
global_route -congestion_iterations 50

# ==============================================================================
# Detailed route and fill
# ==============================================================================

detailed_route -output_drc $build_dir/reports/route_drc.rpt
fill_rows
global_connect
check_placement -verbose

check_supplies {VDD VSS}
write_timing_reports route
save_stage route
