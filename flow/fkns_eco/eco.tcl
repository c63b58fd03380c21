# ------------------------------------------------------------------------------
# eco.tcl   Handshake outputs gated by their resets, with spare cells
# ------------------------------------------------------------------------------

# A metal-only change of the frozen top's final database: in_ready and
# out_valid become their registers AND rst_n, pready its register AND
# presetn. Each AND is a spare NAND2 and a spare inverter beside the port's
# buffer, and the long rst_n branches run through spare buffers. No cell is
# moved, added, resized or removed, and only the nets that the edit touches
# lose their wires and are routed again.
source flow/fkns/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_sdc $::env(SDC)
read_kit_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# Longest run of wire that one spare buffer drives on a reset branch (um).
# The clusters stand 86 um apart, so a branch takes every other one: a
# buffer at each cluster was 30 ps slower over the branch. The first run
# from the port's buffer, which also drives the reset synchronizer, is kept
# short, since that buffer is the weakest on the branch.
set branch_reach  [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 180.0}]
set first_reach   [expr {[info exists ::env(ECO_FIRST_REACH)] ? $::env(ECO_FIRST_REACH) : 100.0}]
set longest_reach [expr {[info exists ::env(ECO_LONGEST_REACH)] ? $::env(ECO_LONGEST_REACH) : $branch_reach}]

# ==============================================================================
# Frozen cells
# ==============================================================================

proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

# The edit may only reconnect cells. Any cell added, removed, resized or
# moved stops the script before it writes anything.
proc check_cells_frozen {before} {
  set after  [cell_table]
  set faults {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend faults "$name changed from {$entry} to {[dict get $after $name]}"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} { lappend faults "$name added ([lindex $entry 0])" }
  }
  if {[llength $faults]} { flow_fail "the ECO would add, remove, resize or move cells" $faults }
  puts "eco: [dict size $after] cells, none added, removed, resized or moved"
}

set frozen_cells [cell_table]

# ==============================================================================
# Queries
# ==============================================================================

proc inst_point {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_iterms {inst io} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne $io || [$mterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; $iterm getInst }]
  if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] cell drivers" }
  lindex $drivers 0
}

# The buffer that drives an output port, and the one that an input port
# drives
proc port_buffer {port io} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set cells [lmap iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] ne $io} continue
    $iterm getInst
  }]
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]] &&
                               ![string match HB* [[[lindex $cells 0] getMaster] getName]]} {
    error "port $port has no single port buffer"
  }
  lindex $cells 0
}

# A spare is free while its output is open and every input is on one of its
# cluster's tie nets.
proc spare_is_free {inst} {
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} { return 0 }
  }
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} { return 0 }
  }
  return 1
}

proc free_spares {kind} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${kind}\\d+\$" [$inst getName]] || ![spare_is_free $inst]} continue
    set inst
  }
}

proc nearest_spare {kind point {within {}}} {
  set best ""
  set best_distance 1e12
  foreach inst [free_spares $kind] {
    set away [distance [inst_point $inst] $point]
    if {$within ne "" && $away > $within} continue
    if {$away < $best_distance} {
      set best $inst
      set best_distance $away
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind within reach of ($point); the change would need a new cell"
  }
  return $best
}

# The nearest free spare that lies no farther from the source than the
# point does, so that a branch from the source does not pass the point (the
# gate beyond out_valid's buffer cost 45 ps); the nearest of all where none
# does
proc nearest_spare_toward {kind point source} {
  set best ""
  set best_distance 1e12
  foreach inst [free_spares $kind] {
    set here [inst_point $inst]
    if {[distance $here $source] > [distance $point $source]} continue
    set away [distance $here $point]
    if {$away < $best_distance} {
      set best $inst
      set best_distance $away
    }
  }
  if {$best eq ""} { return [nearest_spare $kind $point] }
  return $best
}

# ==============================================================================
# Edits
# ==============================================================================

set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# Spares are kept from repair. Each one taken is freed for its edit and kept
# again once it is wired.
set taken {}

proc take_spare {inst} {
  global taken
  $inst setDoNotTouch 0
  lappend taken $inst
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    touch $net
    $net setDoNotTouch 0
    $iterm disconnect
  }
  puts "eco: takes [$inst getName] ([[$inst getMaster] getName]) at ([join [inst_point $inst] {, }]) um"
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/$pin is still connected" }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  $net setSigType SIGNAL
  return $net
}

# The free spare buffer within the reach of a point that lies nearest the
# target
proc branch_stop {point target reach} {
  set best ""
  set best_left [distance $point $target]
  foreach inst [free_spares buf] {
    set stop [inst_point $inst]
    if {[distance $point $stop] > $reach} continue
    set left [distance $stop $target]
    if {$left < $best_left} {
      set best $inst
      set best_left $left
    }
  }
  return $best
}

# A branch of a reset net toward a point, through the free spare buffer that
# brings it nearest the point from each stop, no farther than the reach.
proc reset_branch {source tag target} {
  global branch_reach first_reach longest_reach
  set net   $source
  set point [inst_point [net_driver $source]]
  set index 0
  set reach $first_reach
  touch $source
  while {[distance $point $target] > $reach} {
    set best [branch_stop $point $target $reach]
    if {$best eq ""} { set best [branch_stop $point $target $longest_reach] }
    if {$best eq ""} {
      error "eco: no free spare buffer within $reach um of ($point) toward ($target); the change would need a new cell"
    }
    take_spare $best
    join_pin $best A $net
    set net [new_net eco_${tag}_branch$index]
    join_pin $best Y $net
    set point [inst_point $best]
    set reach $branch_reach
    incr index
  }
  return $net
}

# The port's buffer takes the register's value NAND the reset branch,
# inverted, from a spare pair near it on the reset's side. The register's
# net keeps its other loads.
proc gate_output {port reset_net tag} {
  set buffer   [port_buffer $port OUTPUT]
  set data_net [[$buffer findITerm A] getNet]
  set place    [inst_point $buffer]
  set source   [inst_point [net_driver $reset_net]]
  set nand     [nearest_spare_toward nand $place $source]
  set inverter [nearest_spare inv [inst_point $nand]]
  set branch   [reset_branch $reset_net $tag [inst_point $nand]]

  take_spare $nand
  take_spare $inverter
  touch $data_net
  [$buffer findITerm A] disconnect
  join_pin $nand A $data_net
  join_pin $nand B $branch
  set inverted [new_net eco_${tag}_nand]
  join_pin $nand Y $inverted
  join_pin $inverter A $inverted
  set gated [new_net eco_${tag}_gated]
  join_pin $inverter Y $gated
  join_pin $buffer A $gated
  puts "eco: $port = [$data_net getName] AND [$reset_net getName], through [$nand getName] and [$inverter getName] to [$buffer getName]"
}

set core_reset [[[port_buffer rst_n INPUT] findITerm Y] getNet]
set apb_reset  [[[port_buffer presetn INPUT] findITerm Y] getNet]

global_route -start_incremental

gate_output in_ready  $core_reset in_ready
gate_output out_valid $core_reset out_valid
gate_output pready    $apb_reset  pready

foreach inst $taken { $inst setDoNotTouch 1 }

foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets touched: [join [lsort [lmap net $touched { $net getName }]] { }]"

# The script's own bad-input case moves the in_ready port buffer by a site
# here, which the check below must refuse.
if {[info exists ::env(ECO_CASE_MOVE)]} {
  set inst [port_buffer in_ready OUTPUT]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
}
check_cells_frozen $frozen_cells

# The new wires run beside the strips' long nets for hundreds of um, and at
# the layers' spacing their coupling slowed neighbouring paths by up to 17 ps.
# The ECO's signal nets keep three times the spacing.
create_ndr -name eco_spacing -spacing {M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.096 M7 0.096}
foreach net $touched {
  if {[string match spare_*_low* [$net getName]]} continue
  assign_ndr -ndr eco_spacing -net [$net getName]
}

global_route -end_incremental

# ==============================================================================
# Route
# ==============================================================================

# The router moves sound wires to make way for new ones, also those of nets
# kept from change. Every other net's wire is therefore taken off for the
# route, and its shapes stand as special wiring of the net, which the router
# routes around and leaves alone. The wires go back unchanged afterwards.
proc hold_wire {net shape shapes} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

set held   {}
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$db_block getNets] {
  if {[lsearch -exact $touched $net] >= 0 || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend held $net [hold_wire $net $shape $shapes]
}
puts "eco: [expr {[llength $held] / 2}] nets hold their wires"

detailed_route -output_drc $build_dir/reports/eco_drc.rpt

foreach {net wire} $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}
check_cells_frozen $frozen_cells

# The wires as they stand now, held ones back in place
detailed_route -check_only -output_drc $build_dir/reports/eco_check.rpt
if {[file size $build_dir/reports/eco_check.rpt] > 0} {
  flow_fail "the routed ECO has rule violations" [list "see $build_dir/reports/eco_check.rpt"]
}

# ==============================================================================
# Reports
# ==============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
foreach {from to} {rst_n in_ready rst_n out_valid presetn pready} {
  report_checks -from [get_ports $from] -to [get_ports $to] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $build_dir/reports/eco_${from}_${to}.rpt
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco.electrical.rpt
write_timing_reports eco
save_stage eco
write_def $build_dir/final.def
