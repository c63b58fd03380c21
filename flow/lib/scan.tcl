# ------------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# Each plain flop of the kit has a scan twin of the same drive and threshold.
# Both store and drive QN, so a chain inverts at every stage.
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc scan_twin_area {master area} {
  set twin [scan_twin_name [$master getName]]
  if {$twin eq ""} { return $area }
  set twin_master [[ord::get_db] findMaster $twin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ==============================================================================
# Swap
# ==============================================================================

# odb can't swap masters whose pins differ, so each flop is rebuilt as its
# twin under the same name and place, with its pins joined again by name.
proc swap_scan_flops {scan_enable_port} {
  set db_block    [ord::get_db_block]
  set enable_net  [[$db_block findBTerm [get_name $scan_enable_port]] getNet]
  set swapped     0
  set left        {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} continue
    set twin [scan_twin_name [$master getName]]
    if {$twin eq ""} {
      lappend left "[$inst getName] ([$master getName])"
      continue
    }
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $db_block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  if {[llength $left]} {
    error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped to their scan twins"
  return $swapped
}

# ==============================================================================
# Chains
# ==============================================================================

# The clock port that reaches a register, traced back through buffers,
# inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
      }]
      if {[llength $inputs] != 1} { return "" }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root $inst] eq $clock} { lappend flops $inst }
  }
  return $flops
}

# Flops in a serpentine over horizontal bands of the core, so that each link
# is short, cut into equal chains. A chain never ends on the first stage of a
# synchronizer.
proc order_by_location {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / ($band * $dbu))}] [list $x $inst]
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend ordered [lindex $item 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc split_chains {ordered count} {
  set total  [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set tail [lindex $members end]
    if {[string match *first_stage* [$tail getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
  }
  return $chains
}

# Joins scan_in, the chain and an AND gate that holds scan_out low while
# scan_en is low, behind a buffer at the port, since port buffering passes
# over an output that is constant in functional mode. Whatever drove scan_out
# before is taken off it. The new cells' names carry no brackets, which
# readers of the DEF would take for bus bits.
proc stitch_chain {members index scan_in scan_out enable_net gate_master buffer_master} {
  set db_block [ord::get_db_block]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $db_block scan_in_$index]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {$used} continue

      # A tie cell left with no load goes with the buffer it fed
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        foreach pin [$net getITerms] {
          set tie [$pin getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
  }
  lassign [[lindex $members end] getLocation] x y
  set gate   [odb::dbInst_create $db_block $gate_master scan_gate_$index]
  set buffer [odb::dbInst_create $db_block $buffer_master scan_buffer_$index]
  set gated  [odb::dbNet_create $db_block scan_gated_$index]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
}

proc stitch_scan_chains {clock ports band} {
  set db_block   [ord::get_db_block]
  set enable_net [[$db_block findBTerm scan_en] getNet]
  set gate       [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set buffer     [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set ordered    [order_by_location [scan_flops $clock] $band]
  set chains     [split_chains $ordered [llength $ports]]
  foreach members $chains index $ports {
    stitch_chain $members $index \
      [$db_block findBTerm "scan_in\[$index\]"] \
      [$db_block findBTerm "scan_out\[$index\]"] \
      $enable_net $gate $buffer
    puts "scan: chain $index on $clock, [llength $members] flops"
  }
}
