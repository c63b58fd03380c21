# ------------------------------------------------------------------------------
# checks.tcl   Stage checks that stop the flow
# ------------------------------------------------------------------------------

proc flow_fail {what details} {
  puts "FLOW CHECK FAILED: $what"
  foreach line [lrange $details 0 19] { puts "  $line" }
  if {[llength $details] > 20} { puts "  ... [llength $details] in all" }
  error "flow check failed: $what"
}

# ==============================================================================
# Macros
# ==============================================================================

# Every macro is placed and held, lies inside the core, overlaps no other and
# stands in an orientation that its LEF allows.
proc check_macros {} {
  set db_block [ord::get_db_block]
  set core     [$db_block getCoreArea]
  set faults   {}
  set boxes    {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name stands in [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { flow_fail "illegal macros" $faults }
  puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin of every instance is on a supply net, and each supply net
# of the grid is in one piece. A level fed from bumps has no supply pins.
proc check_supplies {nets {fed_from pins}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  if {[llength $faults]} { flow_fail "unconnected supply pins" $faults }
  foreach net $nets {
    if {$fed_from eq "bumps"} {
      check_power_grid -net $net -dont_require_terminals
    } else {
      check_power_grid -net $net
    }
  }
  puts "check: every supply pin is connected, grid of [join $nets { and }] in one piece"
}

# ==============================================================================
# Constraints
# ==============================================================================

# The loaded mode leaves no endpoint, input or output untimed, and no clock
# missing.
proc check_constraints {} {
  sta::with_output_to_variable text { check_setup -verbose }
  set lines [lmap line [split [string trim $text] "\n"] { if {[string trim $line] eq ""} continue; set line }]
  if {[llength $lines]} { flow_fail "the constraints leave paths or ports untimed" $lines }
  puts "check: every endpoint and port is constrained"
}
