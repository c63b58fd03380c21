# ------------------------------------------------------------------------------
# eco.tcl   Partition timing repair round on the routed database
# ------------------------------------------------------------------------------

# One round on the routed database, timed with the parasitics that sign-off
# extracted (SPEF_DIR holds CORNER.spef). Cells that repair adds or resizes are
# placed and their nets routed again; the rest of the wiring stays.
source flow/fkns_part/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl

set ::clock_tree_built 1
load_stage route $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# ==============================================================================
# Repair
# ==============================================================================

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental

# ==============================================================================
# Route and fill
# ==============================================================================

detailed_route -output_drc $build_dir/reports/eco_drc.rpt
fill_rows
global_connect
check_placement -verbose

check_supplies {VDD VSS}
write_timing_reports eco
save_stage eco
write_def $build_dir/final.def
