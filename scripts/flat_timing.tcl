# ------------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its partitions
# ------------------------------------------------------------------------------

# Run from the project's root with env(FLAT_TOP), env(FLAT_PART),
# env(FLAT_MODE), env(FLAT_CORNER) and env(FLAT_OUT) set. Any fault that
# leaves the timing in doubt ends the run with exit status 1. Negative slack
# does not, since flat_timing_summary.py judges it over every mode and corner.

set started [clock milliseconds]

proc flat_fail {what {details {}}} {
  puts "FLAT TIMING FAILED: $what"
  foreach line [lrange $details 0 19] { puts "  $line" }
  if {[llength $details] > 20} { puts "  ... [llength $details] in all" }
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { flat_fail "missing input $path" }
  return $path
}

# Runs a script at the top level with the timer's messages held back in
# ::messages, and returns its result. An error in it ends the run.
proc quietly {what script} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } result]
  set ::messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $::messages
    flat_fail "$what: $result"
  }
  return $result
}

# A warning or error of the timer while a step runs means that the netlists,
# parasitics and constraints do not fit together, so the step fails.
proc checked {what script} {
  set result [quietly $what $script]
  puts -nonewline $::messages
  set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $::messages]
  if {[llength $faults]} { flat_fail "$what: the timer warns" $faults }
  return $result
}

# The first module of a netlist, which is the level's own.
proc netlist_module {path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      close $channel
      return $name
    }
  }
  close $channel
  flat_fail "no module in $path"
}

foreach name {FLAT_TOP FLAT_PART FLAT_MODE FLAT_CORNER FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "$name is not set" }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    [file normalize $::env(FLAT_OUT)]
file mkdir $out
file delete -force $out/slacks.tsv

# ==============================================================================
# Inputs
# ==============================================================================

set top_netlist  [need_file $::env(FLAT_TOP)/layout/final.v]
set part_netlist [need_file $::env(FLAT_PART)/layout/final.v]
set top_spef     [need_file $::env(FLAT_TOP)/parasitics/$corner.spef]
set part_spef    [need_file $::env(FLAT_PART)/parasitics/$corner.spef]
set top_module   [netlist_module $top_netlist]
set part_module  [netlist_module $part_netlist]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc [need_file $::env(FLAT_SDC)]
} elseif {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} {
  set sdc [need_file $::env(FLAT_SDC_DIR)/$mode.sdc]
} else {
  set sdc [need_file constraints/$top_module/$mode.sdc]
}

# ==============================================================================
# Liberty
# ==============================================================================

# The SRAMs' Liberty is in ns and pF, so it is read after the cells, whose
# units the constraints share.
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {R L SL} {
  set vt ${flavour}VT
  foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      AO_${vt}_${corner}_nldm_211120.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libraries [need_file $kit_lib_dir/asap7sc7p5t_$group]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  lappend libraries [need_file $kit_lib_dir/$macro.lib]
}
checked "Liberty" {
  foreach library $libraries { read_liberty $library }
}

# ==============================================================================
# Netlists
# ==============================================================================

# No LEF is read, so the partition module stays a level of hierarchy, whose
# copies take their own parasitics by read_spef -path.
set linked [checked "link of $top_module" {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes $top_module
}]
if {!$linked} { flat_fail "$top_module does not link: a cell or module has no view" }

set partitions {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq $part_module} {
    lappend partitions [get_full_name $instance]
  }
}
if {![llength $partitions]} { flat_fail "$top_module holds no copy of $part_module" }
foreach instance $partitions {
  if {![llength [get_cells -quiet $instance/*]]} { flat_fail "$instance is empty" }
}
puts "flat: $top_module with [llength $partitions] copies of $part_module\
      ([join $partitions {, }]), [sta::network_leaf_instance_count] cells"

# ==============================================================================
# Constraints
# ==============================================================================

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are abstracts.
# While the constraints are read, all_registers therefore leaves out the
# partitions' registers, which the procedure that picks the reference pin would
# otherwise count. Both names of the command are covered, since the procedure
# calls one or the other depending on the timer.
set register_commands [lmap command {::all_registers ::sta::all_registers} {
  if {[info commands $command] eq ""} continue
  rename $command ${command}_unfiltered
  set command
}]
if {![llength $register_commands]} { flat_fail "the timer has no all_registers" }
proc top_registers {args} {
  global partitions register_commands
  set kept {}
  foreach object [[lindex $register_commands end]_unfiltered {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach instance $partitions {
      if {[string first $instance/ $name] == 0} { set inside 1; break }
    }
    if {!$inside} { lappend kept $object }
  }
  return $kept
}
foreach command $register_commands { interp alias {} $command {} top_registers }

set ::clock_tree_built 1
checked "constraints $sdc" { source $sdc }
foreach command $register_commands {
  interp alias {} $command {}
  rename ${command}_unfiltered $command
}

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The partitions' SRAMs have one view for every corner. The partition's own
# constraints give them the 10% derate of a typical-only view, which the
# top's constraints do not name.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ==============================================================================
# Parasitics
# ==============================================================================

checked "parasitics" {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
}

# A driver with no load has no wire, so it is left out of the count.
quietly "parasitic annotation" { report_parasitic_annotation -report_unannotated }
set annotation $::messages
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "cannot parse report_parasitic_annotation" [split $annotation \n]
}
set bare {}
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { flat_fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {$listed != $unannotated + $partial} {
  flat_fail "report_parasitic_annotation lists $listed drivers for $unannotated + $partial" [split $annotation \n]
}
if {[llength $bare]} { flat_fail "[llength $bare] nets with loads have no parasitics" $bare }
if {$partial} { flat_fail "$partial nets have parasitics only in part" [split $annotation \n] }

# The count above takes a net that crosses a partition's edge as annotated
# when either side of it is, so each side is looked up by name in its own
# file.
proc spef_nets {path} {
  if {[catch { exec grep -E {^\*(D_NET|[0-9]+) } $path } text]} { flat_fail "no nets in $path" }
  set map {}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $map $name]} { set name [dict get $map $name] }
      dict set nets [string map {\\ {}} $name] 1
    } elseif {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      dict set map $index $name
    }
  }
  return $nets
}
set top_nets  [spef_nets $top_spef]
set part_nets [spef_nets $part_spef]
set bare {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set pin_name [get_full_name $pin]
    set port [string map {\\ {}} [string range $pin_name [string length $instance/] end]]
    set inner [get_nets -quiet $pin_name]
    if {[llength $inner] && [llength [get_pins -quiet -of_objects $inner]] && ![dict exists $part_nets $port]} {
      lappend bare "$pin_name, inside"
    }
    set outer [get_nets -quiet -of_objects $pin]
    if {[llength $outer] && [llength [get_pins -quiet -of_objects $outer]] > 1 &&
        ![dict exists $top_nets [string map {\\ {}} [get_full_name $outer]]]} {
      lappend bare "$pin_name, outside"
    }
  }
}
if {[llength $bare]} { flat_fail "[llength $bare] nets across a partition's edge lack parasitics on one side" $bare }
puts "flat: every loaded net has parasitics ($unannotated drivers without a load)"

# ==============================================================================
# Checks of the constraints
# ==============================================================================

# An unclocked register or an untimed endpoint would drop its paths from the
# slack below.
quietly "check_setup" {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
# The spare flip-flops are the only registers without a clock: a spare's
# clock pin, tied low by a spare tie cell, is taken off the list by name and
# tie, and nothing else is.
proc spare_clock_tied {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return 0 }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  expr {[regexp {(^|/)spare_[0-9]+_tie[0-9]+$} [get_full_name $cell]] && [string match TIE* [get_property $cell ref_name]]}
}
set gap_lines {}
set spares 0
foreach line [split [string trim $::messages] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {(^|/)spare_[0-9]+_flop[0-9]+/CLK$} $name] && [spare_clock_tied $name]} {
    incr spares
    continue
  }
  lappend gap_lines $line
}
if {[llength $gap_lines] == 1 && [regexp {There are ([0-9]+) unclocked register} [lindex $gap_lines 0] -> count]
    && $count == $spares} {
  set gap_lines {}
}
if {[llength $gap_lines]} { flat_fail "the constraints leave registers or endpoints untimed" $gap_lines }
puts "flat: every register and endpoint timed but $spares spare flip-flops, whose clocks are tied"

# ==============================================================================
# Slack
# ==============================================================================

set_cmd_units -time ns
set boundary [get_pins [lmap instance $partitions { string cat $instance /* }]]
set table [open $out/slacks.tsv.new w]
puts $table [join [list mode $mode] \t]
puts $table [join [list corner $corner] \t]
puts $table [join [list cells [sta::network_leaf_instance_count]] \t]

foreach {side check} {max setup min hold} {
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} { dict set failing [get_full_name [get_property $end endpoint]] 1 }
  }
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} { flat_fail "no $check path found" }
  set crossing [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -through $boundary] 0]
  if {$crossing eq ""} { flat_fail "no $check path crosses a partition's edge" }

  foreach {scope end count} [list all $worst [dict size $failing] crossing $crossing -] {
    puts $table [join [list $check $scope [format %.4f [get_property $end slack]] $count \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]] \t]
  }

  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/${check}_crossing.rpt
}

# ==============================================================================
# Scan enable
# ==============================================================================

# In shift mode scan_en is free and timed from its port to its budget. Every
# SE pin of a scan flip-flop or a clock gate, in both levels, must be an
# endpoint of its paths, unless a tie cell holds it (the spares) or the
# constraints hold it (the pclk chain's, timed against pclk below).
if {$mode eq "shift"} {
  set scan_enable [get_ports -quiet scan_en]
  if {$scan_enable eq ""} { flat_fail "no port scan_en" }
  if {![info exists ::pclk_scan_enables] || ![llength $::pclk_scan_enables]} {
    flat_fail "the shift constraints hold no scan enable of the pclk chain"
  }
  set held {}
  foreach pin $::pclk_scan_enables { dict set held [get_full_name $pin] 1 }
  set enables {}
  set tied 0
  set constant {}
  foreach cell [get_cells -hierarchical -quiet *] {
    set ref [get_property $cell ref_name]
    if {![string match SDF* $ref] && ![string match ICG* $ref]} continue
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin eq ""} { flat_fail "[get_full_name $cell] ($ref) has no SE pin" }
    if {[dict exists $held [get_full_name $pin]]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
      } else {
        lappend constant [get_full_name $pin]
      }
      continue
    }
    dict set enables [get_full_name $pin] 1
  }
  if {[llength $constant]} { flat_fail "[llength $constant] scan enable pins are held constant in shift mode" $constant }
  if {![dict size $enables]} { flat_fail "no scan enable pin in the design" }

  foreach {side check} {max setup min hold} {
    set timed {}
    set worst ""
    foreach end [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 100000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set timed [get_full_name [get_property $end endpoint]] 1
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { flat_fail "scan_en reaches no timed endpoint in $check" }
    set untimed {}
    dict for {pin _} $enables {
      if {![dict exists $timed $pin]} { lappend untimed $pin }
    }
    if {[llength $untimed]} { flat_fail "[llength $untimed] scan enable pins are not timed from scan_en in $check" $untimed }
    set end_pin [get_pins -quiet [get_full_name [get_property $worst endpoint]]]
    set arrival -
    if {$end_pin ne ""} {
      set times [lmap edge {rise fall} { get_property $end_pin arrival_${side}_$edge }]
      set times [lsearch -all -inline -not $times {*e+*}]
      if {[llength $times]} {
        set arrival [format %.4f [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]]
      }
    }
    puts $table [join [list scan_en $check [format %.4f [get_property $worst slack]] [dict size $timed] \
                       [dict size $enables] $tied $arrival [get_full_name [get_property $worst endpoint]]] \t]
    report_checks -from $scan_enable -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $out/scan_en_$check.rpt
  }
  puts "flat: scan_en timed to [dict size $enables] scan enable pins ($tied tied)"

  # The pclk chain's scan enables, against pclk with the same budget. Paths
  # that the clk budget launches to them are left out here.
  # The constraints' budget is in ps, and the commands here take ns.
  unset_case_analysis $::pclk_scan_enables
  set_input_delay {*}$::apb -max [expr {$::west_budget / 1000.0}] -add_delay $scan_enable
  set_input_delay {*}$::apb -min 0 -add_delay $scan_enable
  foreach {side check} {max setup min hold} {
    set timed {}
    set worst ""
    foreach end [find_timing_paths -from $scan_enable -to $::pclk_scan_enables -path_delay $side \
                   -group_path_count 100000000 -endpoint_path_count 2] {
      if {[get_property [get_property $end startpoint_clock] name] ne "pclk"} continue
      dict set timed [get_full_name [get_property $end endpoint]] 1
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {[dict size $timed] != [dict size $held]} {
      flat_fail "scan_en reaches [dict size $timed] of the pclk chain's [dict size $held] scan enables in $check"
    }
    puts $table [join [list scan_en_pclk $check [format %.4f [get_property $worst slack]] [dict size $timed] \
                       [dict size $held] 0 - [get_full_name [get_property $worst endpoint]]] \t]
  }
  puts "flat: scan_en timed against pclk to the pclk chain's [dict size $held] scan enables"
}

# ==============================================================================
# Launches at the partitions' budgeted inputs
# ==============================================================================

# Each minimum input delay of the partition's constraints above 0 is a
# budget: the earliest data at those pins must come that long after the mean
# clock arrival at the partition's registers. The earliest arrival is read at
# the first cells inside each copy, a few um past the pin, and the mean is
# midway between the early and late arrival at every flip-flop clock pin.
set part_sdc constraints/$part_module/$part_module.sdc
if {[catch { open $part_sdc } channel]} { flat_fail "cannot read $part_sdc" }
set budgets {}
foreach line [split [read $channel] \n] {
  if {![regexp {^set_input_delay \{\*\}\$core -min ([0-9]+) +\[get_ports (.*)\]$} $line -> budget ports]} continue
  if {$budget > 0} { lappend budgets [string trim $ports "{}"] $budget }
}
close $channel
if {![llength $budgets]} { flat_fail "no minimum input delay above 0 in $part_sdc" }

set launches [open $out/launches.tsv.new w]
puts $launches [join {instance ports budget_ps mean_clock_ps earliest_ps launch_ps} \t]
foreach instance $partitions {
  set sum 0.0
  set count 0
  foreach cell [get_cells $instance/*] {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e6} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} { flat_fail "$instance has no clocked flip-flop" }
  set mean [expr {$sum / $count}]
  foreach {ports budget} $budgets {
    set earliest 1e9
    foreach pin [get_pins -quiet [lmap port $ports { string cat $instance/ $port }]] {
      set net [get_nets -quiet [string map {\[ \\[ \] \\]} [get_full_name $pin]]]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string first $instance/ [get_full_name $load]] != 0 || [get_full_name $load] eq [get_full_name $pin]} continue
        foreach edge {rise fall} {
          set time [get_property $load arrival_min_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6} { set earliest [expr {min($earliest, $time)}] }
        }
      }
    }
    if {$earliest >= 1e9} { flat_fail "no arrival at $instance's $ports" }
    puts $launches [join [list $instance $ports $budget [format %.1f [expr {$mean * 1000}]] \
      [format %.1f [expr {$earliest * 1000}]] [format %.1f [expr {($earliest - $mean) * 1000}]]] \t]
  }
}
close $launches
file rename -force $out/launches.tsv.new $out/launches.tsv

# ==============================================================================
# Run time and memory
# ==============================================================================

if {[catch { open /proc/self/status } channel]} { flat_fail "cannot read the peak memory" }
set status [read $channel]
close $channel
if {![regexp {VmHWM:\s+(\d+)} $status -> peak_kb]} { flat_fail "cannot read the peak memory" }
puts $table [join [list seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]] \t]
puts $table [join [list peak_mb [expr {$peak_kb / 1024}]] \t]
puts $table end
close $table
file rename -force $out/slacks.tsv.new $out/slacks.tsv
puts "flat: $mode $corner timed, see $out"
