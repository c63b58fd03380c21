# ------------------------------------------------------------------------------
# cts.tcl   Top-level clock tree and timing repair
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

load_stage place $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# ==============================================================================
# Clock tree
# ==============================================================================

# Clock wires are estimated on M5, where the tree is routed, rather than by
# the kit's mean of all layers. The leaves aim at a slew of 50 ps at the
# registers, as in the partition.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf  BUFx12f_ASAP7_75t_R \
  -buf_list  {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew  30 \
  -max_slew  50

set db_block [ord::get_db_block]

# Moves the clock pins of the named flops behind a chain of buffers on each
# of their leaves
proc clock_later {patterns stages cell tag} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_index 0
  dict for {leaf members} $groups {
    set pins [lmap inst $members { get_pins "[string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK" }]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name clock_${tag}_delay_${leaf_index}_$stage -net_name clock_${tag}_delay_net_${leaf_index}_$stage
    }
    incr leaf_index
  }
  puts "clock: [dict size $groups] leaves of $tag clocked $stages buffers later"
}

# The profile broadcast leaves the top for the first partition through one
# register stage beside it, and its clock-to-output alone reaches the
# partition's pins before the partition's registers can hold without
# padding. That stage and the profile registers that feed it are clocked
# three buffers later (about 45 ps at FF), so that the broadcast leaves
# later and the partition's own budget carries the difference, as flat
# timing shows. The path between the two groups keeps its skew, and the
# profile registers capture from the SRAMs, whose clock-to-output is long.
clock_later {u_profile_run.* u_profile.prof_data*} 3 BUFx4_ASAP7_75t_R profile

# The input stream's skid registers capture from the ports at the input
# budget, with 132 ps of setup on their own paths out and 66 ps of hold at
# FF. Flat timing of both levels read their port paths 10 ps short against
# the register that it takes for the mean arrival, so they are clocked one
# BUFx2 later (about 20 ps at SS). A BUFx4 (about 35 ps) took them past
# sign-off's limit of 47 ps from the mean for port registers.
clock_later {u_ingress.skid_entry*} 1 BUFx2_ASAP7_75t_R skid

global_connect
detailed_placement

# The port budgets count from the mean arrival of the tree that now stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Scan order
# ==============================================================================

# The chains are stitched again in the order of the built tree, before hold
# repair, so that each link joins flops on one leaf or on sibling leaves and
# needs no hold buffer. The new links are then buffered for slew.
estimate_parasitics -placement
restitch_scan_chains clk  {16 17 18}
restitch_scan_chains pclk {19}
estimate_parasitics -placement
repair_design
detailed_placement

# ==============================================================================
# Repair
# ==============================================================================

# The partitions' views come from their placed database, so the top's hold
# keeps the same 6 ps in hand as theirs.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# The free mode leaves scan_en untimed, so its endpoints are not checked
# here; each mode's own constraints are checked at sign-off.
estimate_parasitics -placement
check_supplies {VDD VSS} bumps

write_timing_reports cts
save_stage cts
