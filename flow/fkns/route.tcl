# ------------------------------------------------------------------------------
# route.tcl   Top-level routing, fill and final database
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl

set ::clock_tree_built 1
load_stage cts $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# ==============================================================================
# Global route and repair
# ==============================================================================

file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# Hold buffers of the profile nets stand outside the channels, at the end of
# long wires from the partitions' pins, so slew is mended with some margin.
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
save_stage route
write_def $build_dir/final.def
