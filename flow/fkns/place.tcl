# ------------------------------------------------------------------------------
# place.tcl   Top-level pins, global placement and scan chains
# ------------------------------------------------------------------------------

source flow/fkns/setup.tcl
source flow/lib/outline.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/reset_paths.tcl

load_stage pdn $::env(SDC)

set_routing_layers -signal M2-M7 -clock M2-M7

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ==============================================================================
# Pins
# ==============================================================================

# Signal pins as frozen in the plan: the clock at the centre of the south edge
# with the input stream around it, the output stream at the centre of the
# north edge, and APB, resets and test on the west edge. The supply enters at
# the bumps, which the power grid stage draws, and the plan has no supply pins.
place_planned_pins flow/fkns/pin_plan.tsv

# ==============================================================================
# Strip stages next to the partitions
# ==============================================================================

# The placer draws every stage of a partition's status and configuration runs
# toward the west column, which leaves one run of several hundred um between
# the partition's pins and its first status stage. Where a run has two stages
# or more, the stage at the partition end is fenced into the south strip under
# the partition's control pins.
set fence_half_width 12.0
set strip_y0 [expr {double([[$db_block getCoreArea] yMin]) / $dbu}]
set parts [lsort [lmap inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fkns_part"} continue
  $inst getName
}]]

foreach part_name $parts {
  set index [string range $part_name end end]

  set pin_x {}
  foreach iterm [[$db_block findInst $part_name] getITerms] {
    if {![regexp {^(bist_|cfg_|err_|busy)} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {$pin_x eq {}} { error "no control pins found on $part_name" }
  set centre [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]

  # first status stage and last configuration stage; the database keeps the
  # netlist's escaped brackets in these names
  set stage_pattern {^g_run\\?\[%d\\?\]\.u_%s\.g_chain\..*_stage\\?\[(\d+)\\?\]}
  set last_config -1
  foreach inst [$db_block getInsts] {
    if {[regexp [format $stage_pattern $index config] [$inst getName] -> stage]} {
      set last_config [expr {max($last_config, $stage)}]
    }
  }
  if {$last_config < 1} continue
  set members {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {([regexp [format $stage_pattern $index status] $name -> stage] && $stage == 0) ||
        ([regexp [format $stage_pattern $index config] $name -> stage] && $stage == $last_config)} {
      lappend members $inst
    }
  }

  set region [odb::dbRegion_create $db_block strip_fence_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($centre - $fence_half_width) * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
    [expr {round(($centre + $fence_half_width) * $dbu)}] [expr {round(($strip_y0 + $strip_height) * $dbu)}]
  set group [odb::dbGroup_create $region strip_fence_$index]
  foreach inst $members { $group addInst $inst }
  puts [format "strip fence of %s: %d flops at x %.1f um" $part_name [llength $members] $centre]
}

# ==============================================================================
# APB slave beside its pins
# ==============================================================================

# Left to the placer, the APB slave's registers follow their loads over the
# whole west column, and pclk's tree grows to span them. The slave and its
# reset synchronizers, the pclk end's and the clk end's, are fenced beside the
# APB pins on the west edge, at a third of the fence's area in cells. The paths
# that leave the fence cross between the clocks, and their bound of one core
# period holds with the fence. The core reset synchronizer joins them, since
# rst_n's pin lies in the fence's span and its bound keeps only about 500 ps
# after the mean clock arrival.
set apb_patterns {u_apb.* u_apb_reset_sync.* u_bridge_reset_sync.* u_core_reset_sync.*}
set apb_members {}
set apb_area 0.0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  foreach pattern $apb_patterns {
    if {![string match $pattern $name]} continue
    lappend apb_members $inst
    set master [$inst getMaster]
    set apb_area [expr {$apb_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    break
  }
}
set apb_pin_y {}
foreach bterm [$db_block getBTerms] {
  if {![regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend apb_pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![llength $apb_members] || ![llength $apb_pin_y]} { error "APB slave or its pins not found" }

set apb_fill   0.33
set apb_width  16.0
set apb_height [expr {$apb_area / $apb_fill / $apb_width}]
set apb_y      [expr {[tcl::mathop::+ {*}$apb_pin_y] / [llength $apb_pin_y]}]
set core_box   [$db_block getCoreArea]
set apb_x0     [$core_box xMin]
set apb_y0     [expr {round(($apb_y - $apb_height / 2.0) * $dbu)}]
set region [odb::dbRegion_create $db_block apb_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $apb_x0 $apb_y0 [expr {$apb_x0 + round($apb_width * $dbu)}] \
  [expr {$apb_y0 + round($apb_height * $dbu)}]
set group [odb::dbGroup_create $region apb_fence]
foreach inst $apb_members { $group addInst $inst }
puts [format "APB fence: %d cells, %.1f um2, %.1f x %.1f um at y %.1f um" \
  [llength $apb_members] $apb_area $apb_width $apb_height $apb_y]

# ==============================================================================
# Placement
# ==============================================================================

# The top's own flops form three chains in clk and one in pclk. The
# partitions' chains are joined in the RTL.
set placement_density 0.65
global_placement -timing_driven -density $placement_density -skip_io

stitch_scan_chains clk  {16 17 18} 10.0
stitch_scan_chains pclk {19}       10.0
global_connect

global_placement -incremental -timing_driven -density $placement_density -skip_io

# Each chain's port buffer is moved to its pin on the west edge, so that the
# chain's far end reaches it over an internal net that repair buffers.
set core_x0 [[$db_block getCoreArea] xMin]
foreach index {16 17 18 19} {
  set pin_box [[$db_block findBTerm "scan_out\[$index\]"] getBBox]
  [$db_block findInst scan_buffer_$index] setLocation $core_x0 [$pin_box yMin]
}

# A buffer at every port that switches, drivers sized and long nets buffered
# for slew, capacitance and fanout, then legal rows.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ==============================================================================
# Reset paths
# ==============================================================================

# Each gated output's AND gate stands beside its port buffer. rst_n's input
# buffer stands at its pin in the APB fence and drives three loads: the core
# synchronizer's own buffer in the fence, and two branches of repeaters, west
# of the fence and along the west edge, then along the middle of the south
# and north strips to the gates of in_ready and out_valid. The repeaters are
# spaced and sized at SS, and the repair may not touch any of these cells.
set reset_repeater BUFx12f_ASAP7_75t_SL
set reset_spacing  100.0
set row_height     0.27

set core_box  [$db_block getCoreArea]
set core_x0   [reset_microns [$core_box xMin]]
set core_y0   [reset_microns [$core_box yMin]]
set core_y1   [reset_microns [$core_box yMax]]
set fence_x1  [expr {[reset_microns $apb_x0] + $apb_width}]
set fence_y1  [expr {[reset_microns $apb_y0] + $apb_height}]
set fence     [$db_block findGroup apb_fence]

set reset_input   [reset_port_buffer rst_n]
set reset_net     [reset_buffer_net $reset_input Y]
set apb_reset_net [reset_buffer_net [reset_port_buffer presetn] Y]
lassign [reset_gate in_ready  $reset_net]     ready_gate  ready_input  ready_buffer
lassign [reset_gate out_valid $reset_net]     valid_gate  valid_input  valid_buffer
lassign [reset_gate pready    $apb_reset_net] pready_gate pready_input pready_buffer

# rst_n's input buffer and pready's buffer and gate join the fence at their pins
set reset_pin_y  [lindex [reset_centre [$db_block findBTerm rst_n]] 1]
set pready_pin_y [lindex [reset_centre [$db_block findBTerm pready]] 1]
$reset_input swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
reset_move $reset_input  [expr {$core_x0 + 1.0}] $reset_pin_y
reset_move $pready_buffer [expr {$core_x0 + 1.0}] $pready_pin_y
reset_move $pready_gate   [expr {$core_x0 + 3.0}] $pready_pin_y
foreach inst [list $reset_input $pready_buffer $pready_gate] { $fence addInst $inst }

# the core synchronizer's first stage gets its own buffer
set first_stage [lindex [lmap inst [$db_block getInsts] {
  if {![string match {u_core_reset_sync.first_stage*} [$inst getName]]} continue
  set inst
}] 0]
if {$first_stage eq ""} { error "the core reset synchronizer's first stage not found" }
lassign [reset_centre $first_stage] x y
set sync_buffer [reset_cell reset_sync_buffer BUFx2_ASAP7_75t_R $x $y]
$fence addInst $sync_buffer
set first_input [$first_stage findITerm D]
$first_input disconnect
[$sync_buffer findITerm A] connect $reset_net
set sync_net [odb::dbNet_create $db_block reset_sync_net]
[$sync_buffer findITerm Y] connect $sync_net
$first_input connect $sync_net

# gates one row inside their port buffers, which are sized for the port's
# load, since the repair left one of them a hold buffer
foreach inst [list $ready_buffer $valid_buffer] {
  $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
}
lassign [reset_centre $reset_input] start_x start_y
lassign [reset_centre $ready_buffer] ready_x ready_y
lassign [reset_centre $valid_buffer] valid_x valid_y
reset_move $ready_gate $ready_x [expr {$core_y0 + 1.5 * $row_height}]
reset_move $valid_gate $valid_x [expr {$core_y1 - 1.5 * $row_height}]

set south_y [expr {$core_y0 + $strip_height / 2.0}]
set north_y [expr {$core_y1 - $strip_height / 4.0}]
set east_x  [expr {$fence_x1 + 2.5}]
set ready_cells [build_reset_branch in_ready $reset_net $ready_input \
  [list $start_x $start_y $east_x $start_y $east_x $south_y $ready_x $south_y $ready_x [expr {$core_y0 + 1.5 * $row_height}]] \
  $reset_repeater $reset_spacing [expr {$east_x - $start_x}]]
set valid_cells [build_reset_branch out_valid $reset_net $valid_input \
  [list $start_x $start_y $start_x $north_y $valid_x $north_y $valid_x [expr {$core_y1 - 1.5 * $row_height}]] \
  $reset_repeater $reset_spacing [expr {$fence_y1 + 1.5 - $start_y}]]

set reset_cells [concat [list $reset_input $sync_buffer $ready_gate $valid_gate $pready_gate $ready_buffer $valid_buffer] \
  $ready_cells $valid_cells]
hold_reset_cells $reset_cells
global_connect

# The partitions' chains leave by scan_out 0 to 3, which functional mode holds
# low, and port buffering passes over such a port, so each gets its buffer here.
foreach chain {0 1 2 3} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
    -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}
estimate_parasitics -placement
repair_design
detailed_placement
fix_reset_cells $reset_cells
check_placement -verbose

# Setup repair on placed wires. The report before it keeps the figure of the
# RTL as synthesized, and the stage's own report gives the repaired one.
estimate_parasitics -placement
write_timing_reports place_unrepaired
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ==============================================================================
# Checks and reports
# ==============================================================================

estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} bumps

write_timing_reports place
report_reset_paths place
save_stage place
