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
# Repair
# ==============================================================================

# Scan enable and other wide nets are mended for slew with the extracted
# wires, which the earlier stages only estimated.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15
# The top keeps 20 ps of setup in hand. Its port paths are timed against
# the register nearest the mean arrival, which sign-off and flat timing pick
# from their own extraction, and one pick read a path from out_ready 10 ps
# shorter than this stage did.
repair_timing -setup -setup_margin 20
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

check_supplies {VDD VSS} bumps
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco.electrical.rpt
write_timing_reports eco
save_stage eco
write_def $build_dir/final.def
