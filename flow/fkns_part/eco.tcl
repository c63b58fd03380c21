# ------------------------------------------------------------------------------
# eco.tcl   Partition timing repair round on the routed database
# ------------------------------------------------------------------------------

# One round on the routed database, timed with parasitics extracted from its
# wires by the platform's rules, which are the ones sign-off extracts with.
# Cells that repair adds or resizes are placed and their nets routed again;
# the rest of the wiring stays.
source flow/fkns_part/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl

set ::clock_tree_built 1
load_stage route $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

# ==============================================================================
# Extraction
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

# The port budgets count from the register nearest the mean arrival, which
# is picked with the extracted wires, so the constraints are read again.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Repair
# ==============================================================================

# Scan enable and other wide nets are mended for slew with the extracted
# wires, which the earlier stages only estimated.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco.electrical.rpt
write_timing_reports eco
save_stage eco
write_def $build_dir/final.def
