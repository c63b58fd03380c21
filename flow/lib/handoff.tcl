# ------------------------------------------------------------------------------
# handoff.tcl   Hand-off views of a level and their readback
# ------------------------------------------------------------------------------

# Every view is written into build_dir, the level's hand-off folder, from the
# routed database named by env(HANDOFF_DB).

proc read_final_layout {} {
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
}

# Taps, fillers and decaps have no logic and stay out of the plain netlist.
# The netlist with supplies keeps them, since LVS needs every cell.
proc write_netlists {block} {
  global build_dir
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$block.v
  write_verilog -include_pwr_gnd $build_dir/${block}_pg.v
}

# ==============================================================================
# Scan chain order
# ==============================================================================

# Repair puts buffers, hold buffers and inverters on the links between scan
# flops, so a link is followed through them to every scan element that it
# reaches: the SI pin of a scan flop, the AND gate ahead of scan_out, or the
# scan input of a block below the level, whose own chain it enters.
proc scan_link_ends {net} {
  set ends     {}
  set seen     {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend ends [list block $inst $pin] }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} { lappend ends [list flop $inst $pin] }
      } elseif {[string match scan_gate_* [$inst getName]]} {
        lappend ends [list gate $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return $ends
}

# The output gate of a chain drives its scan_out port through buffers and
# inverters only.
proc gate_reaches_port {gate port} {
  set frontier [list [[$gate findITerm Y] getNet]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# One row per scan flop of the level itself, traced from each scan_in port
# through the SI and QN pins. A chain that enters a block below the level
# is that block's and has no rows here. Names are written without the
# escapes of the database and the netlist.
proc write_scan_chains {block} {
  global build_dir
  set db_block [ord::get_db_block]
  set ports {}
  foreach bterm [$db_block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { dict set ports $index $bterm }
  }
  if {[dict size $ports] == 0} { error "$block has no scan_in port" }

  set rows {}
  foreach index [lsort -integer [dict keys $ports]] {
    set net     [[dict get $ports $index] getNet]
    set members {}
    set seen    {}
    while 1 {
      set ends [scan_link_ends $net]
      if {[llength $ends] != 1} {
        error "scan chain $index: net [$net getName] reaches [llength $ends] scan elements after [llength $members] flops"
      }
      lassign [lindex $ends 0] kind inst pin
      if {$kind ne "flop"} break
      if {[dict exists $seen $inst]} { error "scan chain $index comes back to [$inst getName]" }
      dict set seen $inst 1
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }

    if {$kind eq "block"} {
      if {[llength $members]} { error "scan chain $index enters [$inst getName] after [llength $members] flops" }
      puts "chains: chain $index enters [$inst getName] at $pin"
      continue
    }
    if {[$inst getName] ne "scan_gate_$index" || ![gate_reaches_port $inst "scan_out\[$index\]"]} {
      error "scan chain $index ends at [$inst getName], not at the gate of scan_out\[$index\]"
    }
    if {[llength $members] == 0} { error "scan chain $index has no flops" }

    set clocks {}
    set position 0
    foreach inst $members {
      set clock [clock_root $inst]
      dict incr clocks $clock
      lappend rows [join [list $index $position [regsub -all {\\(.)} [$inst getName] {\1}] $clock] \t]
      incr position
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
      error "scan chain $index is clocked from '[dict keys $clocks]'"
    }
    puts "chains: chain $index on [dict keys $clocks], [llength $members] flops"
  }

  set path   $build_dir/${block}_chains.tsv
  set output [open $path w]
  puts $output "# Scan chain order of $block, generated by flow/lib/handoff.tcl from the final database"
  puts $output [join {chain position instance clock} \t]
  foreach row $rows { puts $output $row }
  close $output
  puts "chains: [llength $rows] flops of $block written to [file tail $path]"
}

# ==============================================================================
# Constraints of a mode and corner
# ==============================================================================

# The port budgets resolve against the mean clock arrival of the extracted
# tree, and the timer writes them with the register pin that they refer to,
# so the file needs none of the procedures that the source constraints load.
# The session holds the one corner whose libraries it was started with, so
# the reference register is the one nearest the mean at that corner.
#
# These sessions run in OpenROAD on the final DEF, as sign-off's do. The
# router's timer finds another register nearest the mean at every corner of
# release 1.1, a few tenths of a ps from sign-off's, and registers that close
# to the mean differ by up to 5 ps in late arrival, which moves every port
# budget by as much.
#
# Three edits follow the timer's output. It leaves the units out, so they are
# put ahead of the constraints, since a reader whose first library is in ns
# would take every time as ns. A set_driving_cell that names a library loses
# the name, so that the cell is found at every corner, as in the source
# constraints. The date line goes, so that the file repeats exactly.
proc write_mode_sdc {block mode corner sdc spef} {
  global build_dir
  read_spef $spef
  read_sdc_beside_gates $sdc
  set_propagated_clock [all_clocks]
  if {[catch check_gate_constants message]} { error "$sdc: $message" }
  check_clock_edges

  set written $build_dir/${block}_${mode}_$corner.sdc
  write_sdc -digits 4 $written.new
  set input  [open $written.new]
  set output [open $written w]
  puts $output "# Constraints of $block in $mode mode at $corner, generated by flow/lib/handoff_sdc.tcl"
  while {[gets $input line] >= 0} {
    if {[regexp {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) } $line]} continue
    if {[string match "current_design *" $line]} {
      puts $output "set_units -time ps -capacitance fF"
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $written.new
}

# ==============================================================================
# Case analysis beside the clock gates
# ==============================================================================

# The kit's clock-gate Liberty puts conditions on the gate's arcs from CLK to
# GCLK. Where the constraints hold SE or ENA at 1, OpenROAD's timer keeps only
# the falling arc, so the gated registers get no rising edge, drop out of the
# mean clock arrival and can't be the port budgets' reference register. Sign-off
# times with sequential libraries whose arcs carry no condition. The hand-off
# constraints therefore hold a 1 that reaches a clock gate's input at the
# other loads that it reaches (the flip-flops' SE pins, the scan output gates
# and the blocks below), and leave the gates' inputs free, as the clock slew
# check does in shift mode. The levels' shift mode leaves scan_en free,
# so this applies only to a port that a mode holds at 1.

# The clock pin of a clock gate, which passes it to an output through a
# combinational arc; empty for any other cell
proc clock_gate_clock {lib_cell} {
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [$arc_set from]
    if {[$arc_set role] eq "combinational" && [get_property $from is_clock]} { return [get_name $from] }
  }
  return ""
}

proc clock_gate_cells {} {
  set gates {}
  foreach lib_cell [get_lib_cells -quiet *] {
    set clock [clock_gate_clock $lib_cell]
    if {$clock ne ""} { dict set gates [get_name $lib_cell] $clock }
  }
  return $gates
}

# The input pins that a port's value reaches through buffers and inverters,
# each with its value there, and apart from them the clock gate inputs that
# it reaches
proc case_loads {port value} {
  set gates [clock_gate_cells]
  set held  {}
  set gated {}
  set seen  {}
  set net   [get_nets -quiet [get_name $port]]
  if {$net eq "" || [get_ports -quiet -of_objects $net] ne $port} { error "no net of the name of port [get_name $port]" }
  set queue [list $net $value]
  while {[llength $queue]} {
    set queue [lassign $queue net value]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell     [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      set name     [expr {$lib_cell eq "" ? "" : [get_name $lib_cell]}]
      if {[dict exists $gates $name]} {
        lappend gated $pin
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next   [expr {[get_property $lib_cell is_inverter] ? 1 - $value : $value}]
        lappend queue [get_nets -quiet -of_objects $output] $next
      } else {
        lappend held $pin $value
      }
    }
  }
  list $held $gated
}

# A 1 on a port that reaches a clock gate is held at the port's other loads
# while the constraints are read, so that the port budgets already count from
# the gated registers too. Every other case stays where the constraints put it.
proc read_sdc_beside_gates {sdc} {
  rename ::set_case_analysis ::set_case_analysis_at
  proc ::set_case_analysis {value objects} {
    set ports {}
    set other {}
    foreach object $objects {
      if {$value in {1 one} && [sta::object_type $object] eq "Port"} { lappend ports $object } else { lappend other $object }
    }
    if {[llength $other]} { ::set_case_analysis_at $value $other }
    foreach port $ports {
      lassign [case_loads $port 1] held gated
      if {![llength $gated]} {
        ::set_case_analysis_at $value $port
        continue
      }
      set by_value {}
      foreach {pin level} $held { dict lappend by_value $level $pin }
      dict for {level pins} $by_value { ::set_case_analysis_at $level $pins }
      puts "constraints: [get_name $port] held at 1 on [expr {[llength $held] / 2}] loads beside [llength $gated] clock gate inputs"
    }
  }
  set failed [catch {read_sdc $sdc} message options]
  rename ::set_case_analysis {}
  rename ::set_case_analysis_at ::set_case_analysis
  if {$failed} { return -options $options $message }
}

# No input of a clock gate but its clock is held at 1
proc check_gate_constants {} {
  set held {}
  set count 0
  dict for {name clock} [clock_gate_cells] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
      incr count
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne $clock && [sta::pin_sim_logic_value $pin] eq "1"} {
          lappend held [get_full_name $pin]
        }
      }
    }
  }
  if {[llength $held]} {
    error "clock gate inputs held at 1, which takes the rising clock edge off the gated registers in OpenROAD's timer ([llength $held]): [lrange [lsort $held] 0 9]"
  }
  puts "constraints: no input of the $count clock gates held at 1"
}

# Every register clock pin that a clock reaches gets both of its edges.
proc check_clock_edges {} {
  set one_edge {}
  set clocked 0
  foreach pin [all_registers -clock_pins] {
    set edges 0
    foreach property {arrival_max_rise arrival_max_fall} {
      set time [get_property $pin $property]
      if {[string is double -strict $time] && abs($time) < 1e9} { incr edges }
    }
    if {$edges == 1} { lappend one_edge [get_full_name $pin] }
    if {$edges} { incr clocked }
  }
  if {[llength $one_edge]} {
    error "register clock pins that get one clock edge only ([llength $one_edge]): [lrange [lsort $one_edge] 0 9]"
  }
  puts "constraints: $clocked register clock pins get both clock edges"
}

# ==============================================================================
# Readback
# ==============================================================================

proc readback_fail {what {details {}}} {
  puts "HANDOFF READBACK FAILED: $what"
  foreach line [lrange $details 0 19] { puts "  $line" }
  if {[llength $details] > 20} { puts "  ... [llength $details] in all" }
  error "hand-off readback failed: $what"
}

proc need_view {path} {
  if {![file isfile $path]} { readback_fail "$path is missing" }
  if {[file size $path] == 0} { readback_fail "$path is empty" }
  return $path
}

proc bit_names {objects} {
  lsort [lmap object $objects { get_name $object }]
}

proc missing_from {first second} {
  lmap item $first { if {$item in $second} continue; set item }
}

# The abstract of a level, read on top of the kit's LEFs and those of the
# blocks below it: one macro of the level's name, with obstructions and with
# VDD and VSS pins.
proc read_back_lef {block lefs} {
  global build_dir
  foreach lef $lefs { read_lef [need_view $lef] }
  read_lef [need_view $build_dir/$block.lef]
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL" || ![$master isBlock]} { readback_fail "the LEF holds no block named $block" }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
    }
  }
  if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    readback_fail "the LEF's supply pins are '$supplies', not VDD POWER and VSS GROUND"
  }
  if {[llength [$master getObstructions]] == 0} { readback_fail "the LEF has no obstructions" }
  puts "readback: LEF of $block, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
  return $master
}

# Drivers without parasitics are allowed only where nothing reads the net,
# such as the unused carry of a full adder.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
      # The timer finds no net of a port, so it is found by the port's name.
      set net [get_nets -quiet $name]
      if {$net eq "" || $name ni [bit_names [get_ports -quiet -of_objects $net]]} {
        readback_fail "$spef: no net of the name of port $name"
      }
    } else {
      readback_fail "$spef: unannotated driver $name is not in the netlist"
    }
    if {$net eq "NULL" || $net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} { readback_fail "$spef leaves [llength $missing] loaded nets without parasitics" $missing }
  if {![regexp {Found (\d+) unannotated} $report -> unused]} { readback_fail "no annotation count after $spef" }
  puts "readback: parasitics of $spef on every loaded net ($unused unloaded drivers without)"
}

# One corner and one mode: the level's own timing view and parasitics at that
# corner, its LEF and netlist, and the constraints of that mode. The session's
# libraries are the kit's at that corner and those of the blocks below the
# level.
proc read_back_views {block corner mode lefs clocks} {
  global build_dir
  set master [read_back_lef $block $lefs]

  read_liberty -corner $corner [need_view $build_dir/${block}_$corner.lib]
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {$cell eq ""} { readback_fail "${block}_$corner.lib holds no cell $block" }

  read_verilog [need_view $build_dir/$block.v]
  link_design $block
  set ports [bit_names [get_ports *]]
  # The timer lists each bus of the view whole and bit by bit.
  set lib_pins [bit_names [lmap pin [get_lib_pins -of_objects $cell] { if {[$pin is_bus]} continue; set pin }]]
  if {$lib_pins ne $ports} {
    readback_fail "the timing view's pins differ from the netlist's ports" \
      [list "only in the view: [lrange [missing_from $lib_pins $ports] 0 9]" \
            "only in the netlist: [lrange [missing_from $ports $lib_pins] 0 9]"]
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set lef_pins [lsort $lef_pins]
  if {$lef_pins ne $ports} {
    readback_fail "the LEF's signal pins differ from the netlist's ports" \
      [list "only in the LEF: [lrange [missing_from $lef_pins $ports] 0 9]" \
            "only in the netlist: [lrange [missing_from $ports $lef_pins] 0 9]"]
  }
  puts "readback: netlist of $block, [llength $ports] ports, [llength [get_cells *]] cells, as in its LEF and timing view"

  set spef [need_view $build_dir/${block}_$corner.spef]
  read_spef $spef
  check_annotation [file tail $spef]

  set sdc ${block}_${mode}_$corner.sdc
  read_sdc [need_view $build_dir/$sdc]
  set found [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$found ne [lsort $clocks]} { readback_fail "$sdc defines clocks '$found', not '$clocks'" }

  if {[catch check_gate_constants message]} { readback_fail "$sdc: $message" }

  # Timing is brought up to date first, so that the timer's notes on the
  # blocks' models come with it and not among the gaps that the check lists.
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  if {[catch check_handoff_constraints message]} { readback_fail "$sdc: $message" }
  puts [format "readback: %s %s at %s, worst setup slack %.3f ps, hold %.3f ps" $block $mode $corner $setup $hold]
  write_endpoint_slacks $build_dir/logs/readback_${corner}_$mode.tsv
}

# Each endpoint's worst setup and hold slack, which the comparison with
# sign-off's own timing reads
proc write_endpoint_slacks {path} {
  set slacks {}
  foreach {column side} {0 max 1 min} {
    # The timer runs the report in a scope of its own, so the side goes in
    # as a value.
    sta::with_output_to_variable text \
      [list report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)(?: \(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
        if {![dict exists $slacks $pin]} { dict set slacks $pin {- -} }
        set pair [dict get $slacks $pin]
        set old  [lindex $pair $column]
        if {$old eq "-" || $slack < $old} { dict set slacks $pin [lreplace $pair $column $column $slack] }
      } elseif {[string trim $line] ne "" && ![regexp {^(\S+ group .+|\s+Required\s+Actual|Endpoint\s+Delay.*|-+)$} $line]} {
        readback_fail "cannot read the endpoint report" [list $line]
      }
    }
  }
  if {![dict size $slacks]} { readback_fail "the endpoint report lists no endpoint" }
  set output [open $path w]
  puts $output [join {endpoint setup_ps hold_ps} \t]
  dict for {pin pair} $slacks { puts $output [join [list $pin {*}$pair] \t] }
  close $output
  puts "readback: [dict size $slacks] endpoints' slacks written to [file tail $path]"
}

# The netlist with supplies joins every cell's VDD and VSS to the nets of
# those names, which are the level's own supply ports.
proc read_back_supplies {block lefs} {
  global build_dir
  foreach lef $lefs { read_lef [need_view $lef] }
  read_verilog [need_view $build_dir/${block}_pg.v]
  link_design $block
  set db_block [ord::get_db_block]
  foreach name {VDD VSS} {
    if {[$db_block findBTerm $name] eq "NULL"} { readback_fail "${block}_pg.v has no port $name" }
  }
  set faults {}
  set joined 0
  foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $pin} {
        lappend faults "[$inst getName]/$pin"
      } else {
        incr joined
      }
    }
  }
  if {[llength $faults]} { readback_fail "supply pins not on the net of their name in ${block}_pg.v" $faults }
  if {$joined == 0} { readback_fail "${block}_pg.v joins no supply pin" }
  puts "readback: netlist with supplies of $block, [llength [$db_block getInsts]] cells, $joined supply pins joined"
}

# The loaded mode leaves no endpoint, input or output untimed. The spare
# flip-flops are the only registers without a clock: each is named as a spare
# and its clock pin is tied low by a spare tie cell. A flip-flop named as a
# spare whose clock pin something else drives, and a register without a clock
# that is no such spare, fail by name.
proc check_handoff_constraints {} {
  set spares {}
  set live   {}
  foreach cell [get_cells -quiet spare_*] {
    set name [get_full_name $cell]
    if {![regexp {^spare_[0-9]+_flop[0-9]+$} $name]} continue
    if {[spare_clock_tied $name/CLK]} { dict set spares $name/CLK 1 } else { lappend live $name }
  }
  if {[llength $live]} {
    error "flip-flops named as spares whose clock pin no spare tie cell holds ([llength $live]): [lrange [lsort $live] 0 9]"
  }

  sta::with_output_to_variable text { check_setup -verbose }
  set lines   {}
  set foreign {}
  set section ""
  foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There are [0-9]+ unclocked register} $line]} {
      set section unclocked
      continue
    }
    if {![string match "  *" $line]} { set section "" }
    if {$section eq "unclocked"} {
      set name [string trim $line]
      if {![dict exists $spares $name]} { lappend foreign $name }
      continue
    }
    lappend lines $line
  }
  if {[llength $foreign]} {
    error "registers without a clock that are no spare flip-flop with a tied clock ([llength $foreign]): [lrange [lsort $foreign] 0 9]"
  }
  if {[llength $lines]} { error "flow check failed: the constraints leave paths or ports untimed\n  [join [lrange $lines 0 19] "\n  "]" }
  puts "readback: every endpoint and port is constrained, [dict size $spares] spare flip-flops without a clock"
}

# The clock pin's net is driven by a spare tie cell alone
proc spare_clock_tied {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return 0 }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  expr {[string match spare_*_tie* [get_full_name $cell]] && [string match TIE* [get_property $cell ref_name]]}
}
