# ------------------------------------------------------------------------------
# abstract.tcl   Partition LEF and timing view of one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints leave the test ports free, so that
# the views carry the shift arcs, and set no driving cell.
source flow/fkns_part/setup.tcl

set corner [lindex $corners 0]
load_stage $::env(STAGE) $::env(SDC)
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${block}_$corner -cell_name $block \
  $build_dir/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
