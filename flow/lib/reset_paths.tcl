# ------------------------------------------------------------------------------
# reset_paths.tcl   Reset branches to the gated handshake outputs
# ------------------------------------------------------------------------------

# rst_n clears in_ready and out_valid, and presetn clears pready, through an
# AND gate at each port. The gates stand at their port buffers, and rst_n
# reaches its two gates over branches of strong repeaters that the repair
# may not resize or remove. Every cell is found by query.

# ==============================================================================
# Queries
# ==============================================================================

proc reset_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc reset_centre {inst} {
  set box [$inst getBBox]
  list [reset_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [reset_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The instance whose output drives the net, or an error
proc reset_driver {net what} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "no driver found for $what"
}

# The buffer that a port's net meets first
proc reset_port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} { error "port $port not found" }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { error "port $port has [llength $iterms] pins on its net, not one buffer" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
    error "port $port meets [[$inst getMaster] getName], not a buffer"
  }
  return $inst
}

# The net that a buffer drives, or that drives it
proc reset_buffer_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} { error "[$inst getName]/$pin is not connected" }
  return $net
}

# The gate of an output: the driver of its port buffer's input, with one input
# on the reset's net
proc reset_gate {output reset_net} {
  set port_buffer [reset_port_buffer $output]
  set gate [reset_driver [reset_buffer_net $port_buffer A] "the buffer of $output"]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    error "$output is driven through [[$gate getMaster] getName], not an AND gate"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $reset_net} {
      return [list $gate $iterm $port_buffer]
    }
  }
  error "the gate of $output has no input on [$reset_net getName]"
}

# ==============================================================================
# Building
# ==============================================================================

proc reset_cell {name master x y} {
  set db_block [ord::get_db_block]
  set dbu      [$db_block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL" || $inst eq ""} { error "cannot create $name of $master" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves an instance's centre to a point
proc reset_move {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# A point at a distance along a path of corner points
proc reset_point_along {points distance} {
  set left $distance
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length && $length > 0} {
      set share [expr {$left / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set left [expr {$left - $length}]
  }
  lrange $points end-1 end
}

proc reset_path_length {points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Repeaters from the reset's net to one gate input, at the spacing along the
# path's corner points, the first of them beside the path's start. Returns the
# repeaters.
proc build_reset_branch {tag reset_net gate_input points master spacing first} {
  set db_block [ord::get_db_block]
  set length   [reset_path_length $points]
  set count    [expr {max(1, int(ceil(($length - $first) / $spacing)))}]
  set step     [expr {($length - $first) / $count}]
  set input    $reset_net
  set cells    {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [reset_point_along $points [expr {$first + $index * $step}]] x y
    set name reset_${tag}_$index
    set inst [reset_cell $name $master $x $y]
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $db_block ${name}_net]
    [$inst findITerm Y] connect $input
    lappend cells $inst
  }
  $gate_input disconnect
  $gate_input connect $input
  puts [format "reset branch %s: %d x %s over %.1f um, %.1f um apart" $tag $count $master $length $step]
  return $cells
}

# ==============================================================================
# Holding
# ==============================================================================

# The branch cells, gates and buffers, with their nets, are kept from the
# repair, and held in place once legal.
proc hold_reset_cells {cells} {
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} { set_dont_touch [get_nets [$net getName]] }
    }
  }
}

proc fix_reset_cells {cells} {
  foreach inst $cells { $inst setPlacementStatus FIRM }
}

# ==============================================================================
# Reports
# ==============================================================================

# The branch cells as placed, and the reset paths at the slow corner: the
# falls to the three gated outputs and the bounds to the synchronizers' first
# stages. Stops the flow if a branch cell has been resized, removed or freed.
proc report_reset_paths {stage} {
  global build_dir
  set db_block [ord::get_db_block]
  set report   $build_dir/reports/$stage.reset.rpt
  set out      [open $report w]
  set faults   {}
  set count    0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$db_block getInsts]] {
    if {![string match reset_* [$inst getName]]} continue
    incr count
    lassign [reset_centre $inst] x y
    puts $out [format "%-26s %-24s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y \
      [expr {[$inst isDoNotTouch] ? "held" : "free"}]]
    if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is no longer held" }
  }
  close $out
  if {$count == 0} { lappend faults "no reset branch cells" }

  report_checks -path_delay max -scenes SS -fall_from [get_ports rst_n] -to [get_ports {in_ready out_valid}] \
    -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes SS -fall_from [get_ports presetn] -to [get_ports pready] \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes SS -from [get_ports {rst_n presetn}] \
    -to [get_pins {u_core_reset_sync.first_stage*/D u_apb_reset_sync.first_stage*/D u_bridge_reset_sync.first_stage*/D}] \
    -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report

  foreach {port} {in_ready out_valid pready} {
    set path [find_timing_paths -path_delay max -scenes SS -to [get_ports $port] \
      -from [get_ports [expr {$port eq "pready" ? "presetn" : "rst_n"}]]]
    if {![llength $path]} { lappend faults "no timed path to $port"; continue }
    puts [format "reset path to %s: slack %.1f ps at SS (%s)" $port [get_property [lindex $path 0] slack] $stage]
  }
  if {[llength $faults]} { flow_fail "reset branches" $faults }
  puts "reset branches: $count cells held ($stage)"
}
