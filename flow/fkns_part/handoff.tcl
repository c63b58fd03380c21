# ------------------------------------------------------------------------------
# handoff.tcl   Partition netlists, scan order and supply readback
# ------------------------------------------------------------------------------

# The partition's LEF, timing views and their parasitics are the ones that the
# top is built with, and make copies them into the hand-off folder.
source flow/fkns_part/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/handoff.tcl

switch $::env(HANDOFF_STEP) {
  netlists {
    read_final_layout
    write_netlists $block
    write_scan_chains $block
  }
  supplies {
    read_kit_lef $macros
    read_back_supplies $block {}
  }
  default {
    error "unknown hand-off step $::env(HANDOFF_STEP)"
  }
}
