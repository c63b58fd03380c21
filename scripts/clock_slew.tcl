# ------------------------------------------------------------------------------
# clock_slew.tcl   Slew at every pin of the clock trees
# ------------------------------------------------------------------------------

# Run from the project's root with env(SLEW_LEVEL), env(SLEW_CORNER),
# env(SLEW_MODE), env(SLEW_DB) (a database, or a DEF read with the kit's LEF),
# env(SLEW_SPEF) and env(SLEW_OUT), and at the top env(SLEW_PART_DIR) with the
# partition's views. env(SLEW_SDC) can name other constraints than the mode's.
# Exit status 2 means the session could not judge and wrote no report, 1 that
# the report holds pins over the limit or without a clock.

proc slew_fail {what {details {}}} {
  puts "CLOCK SLEW FAILED: $what"
  foreach line [lrange $details 0 19] { puts "  $line" }
  if {[llength $details] > 20} { puts "  ... [llength $details] in all" }
  exit 2
}

proc need_file {path what} {
  if {![file isfile $path]} { slew_fail "$what $path is missing" }
  if {[file size $path] == 0} { slew_fail "$what $path is empty" }
  return $path
}

proc step {what script} {
  if {[catch { uplevel #0 $script } result]} { slew_fail "$what: $result" }
  return $result
}

foreach name {SLEW_LEVEL SLEW_CORNER SLEW_MODE SLEW_DB SLEW_SPEF SLEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { slew_fail "$name is not set" }
}
set level  $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode   $::env(SLEW_MODE)
set out    [file normalize $::env(SLEW_OUT)]
set run    ${level}_${corner}_$mode
set report $out/$run.txt
set table  $out/$run.tsv
file mkdir $out
file delete -force $report $table

# ==============================================================================
# Inputs
# ==============================================================================

set kit_macros {fakeram_256x128 fakeram7_256x256}
switch $level {
  fkns_part {
    set macros {fakeram_256x128}
    set blocks {}
    set block_lefs {}
  }
  fkns {
    set macros {fakeram_256x128 fakeram7_256x256}
    if {![info exists ::env(SLEW_PART_DIR)] || $::env(SLEW_PART_DIR) eq ""} {
      slew_fail "SLEW_PART_DIR is not set"
    }
    set part_views $::env(SLEW_PART_DIR)/fkns_part_%s.lib
    need_file [format $part_views $corner] "partition timing view"
    set blocks [list fkns_part $part_views]
    set block_lefs [list $::env(SLEW_PART_DIR)/fkns_part.lef]
  }
  default {
    slew_fail "unknown level $level"
  }
}
if {$corner ni {SS TT FF}} { slew_fail "unknown corner $corner" }
if {$mode ni {func shift capture}} { slew_fail "unknown mode $mode" }
set database [need_file $::env(SLEW_DB) "database"]
set spef     [need_file $::env(SLEW_SPEF) "parasitics"]
if {[info exists ::env(SLEW_SDC)] && $::env(SLEW_SDC) ne ""} {
  set sdc [need_file $::env(SLEW_SDC) "constraints"]
} else {
  set sdc [need_file constraints/$level/$mode.sdc "constraints"]
}

# ==============================================================================
# Session
# ==============================================================================

source flow/lib/kit.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

step "Liberty" { read_kit_liberty $corner $macros $blocks }
if {[file extension $database] eq ".def"} {
  step "LEF" {
    read_kit_lef $macros
    foreach lef $block_lefs { read_lef [need_file $lef "partition LEF"] }
  }
  step "DEF $database" { read_def $database }
} else {
  step "database $database" { read_db $database }
}

# The clock-path limit is taken as the constraints set it, in their time
# unit, for each clock that they name.
set clock_limits {}
rename ::set_max_transition ::set_max_transition_timer
proc ::set_max_transition {args} {
  set result [uplevel 1 [list ::set_max_transition_timer {*}$args]]
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach object [lindex $args end] {
      dict set ::clock_limits [get_name $object] [expr {$value * [sta::unit_scale time] / 1e-12}]
    }
  }
  return $result
}

set ::clock_tree_built 1
step "constraints $sdc" {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
rename ::set_max_transition {}
rename ::set_max_transition_timer ::set_max_transition
set_cmd_units -time ps -capacitance fF

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1. In shift mode, where the constraints leave scan_en free, the
# flops' SE pins alone are held at 1, where they select the chains, and the
# gates' SE pins stay free.
set scan_pins {}
if {$mode eq "shift"} {
  foreach cell [all_registers -cells] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || [get_property $lib_cell is_clock_gate]} continue
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {$enable ne ""} { lappend scan_pins $enable }
  }
  if {![llength $scan_pins]} { slew_fail "no flop has an SE pin to hold in shift mode" }
  step "scan enable at the flops" {
    set_case_analysis 1 $scan_pins
  }
}

step "parasitics $spef" { read_spef $spef }

# ==============================================================================
# Tree
# ==============================================================================

proc pin_kind {pin} {
  global kit_macros registers
  set inst [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell ne ""} {
    set cell_name [get_property $lib_cell name]
    if {[get_property $lib_cell is_clock_gate]} {
      return [expr {[get_property $pin lib_pin_name] eq "CLK" ? "gate" : "other"}]
    }
    if {[string match HB* $cell_name]} { return delay }
    if {[get_property $lib_cell is_buffer]}   { return buffer }
    if {[get_property $lib_cell is_inverter]} { return inverter }
    if {$cell_name in $kit_macros} { return sram }
    if {$cell_name eq "fkns_part"} { return partition }
  }
  if {[dict exists $registers [get_full_name $pin]]} { return register }
  return other
}

# The output through which a stage passes the clock
proc stage_output {pin kind} {
  set inst [get_cells -of_objects $pin]
  if {$kind eq "gate"} { return [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"] }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} { slew_fail "stage [get_full_name $inst] has [llength $outputs] outputs" }
  return $outputs
}

# Every pin that a clock reaches from its source through buffers, inverters,
# delay cells and clock gates, with its kind
proc walk {clock} {
  global tree
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { slew_fail "[get_name $clock] has [llength $sources] sources" }
  set source [lindex $sources 0]
  dict set tree [get_full_name $source] [list $source port [get_name $clock]]
  set net [get_nets -quiet -of_objects $source]
  if {$net eq ""} { slew_fail "the source of [get_name $clock] drives no net" }
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      tree_add $port port $clock
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set kind [pin_kind $pin]
      tree_add $pin $kind $clock
      if {$kind ni {buffer inverter delay gate}} continue
      set output [stage_output $pin $kind]
      tree_add $output $kind $clock
      set below [get_nets -quiet -of_objects $output]

      # A cell kept only as a load has no net on its output
      if {$below ne "" && $below ne "NULL"} { lappend queue $below }
    }
  }
}

proc tree_add {pin kind clock} {
  global tree
  set name [get_full_name $pin]
  if {[dict exists $tree $name]} {
    lassign [dict get $tree $name] pin kind clocks
    dict set tree $name [list $pin $kind [lsort -unique [concat $clocks [list [get_name $clock]]]]]
  } else {
    dict set tree $name [list $pin $kind [list [get_name $clock]]]
  }
}

set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }

set clocks [lmap clock [all_clocks] { if {[get_property $clock is_virtual]} continue; set clock }]
if {![llength $clocks]} { slew_fail "$sdc defines no clock" }
set tree {}
foreach clock $clocks { walk $clock }

foreach clock $clocks {
  if {![dict exists $clock_limits [get_name $clock]]} {
    slew_fail "$sdc sets no clock-path slew limit on [get_name $clock]"
  }
}

# The only driver of the pin's net, when it is a cell with no input whose
# output the timer holds at a constant
proc tie_driver {pin} {
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} { return "" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} { return "" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  set cell [get_cells -of_objects $drivers]
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} { return "" }
  if {[sta::pin_sim_logic_value $drivers] ni {0 1}} { return "" }
  return [get_full_name $drivers]
}

# Spare flops stay off the trees with their clock pins tied low, so they are
# listed apart. A spare that a clock reaches is judged like any other flop,
# and one whose clock pin is open or driven by logic is left without a clock.
set spare_pattern {^spare_[0-9]+_[a-z]+[0-9]+$}
set spares {}
foreach name [dict keys $registers] {
  if {[dict exists $tree $name]} continue
  set pin [get_pins $name]
  if {![regexp $spare_pattern [get_full_name [get_cells -of_objects $pin]]]} continue
  set tie [tie_driver $pin]
  if {$tie ne ""} { dict set spares $name $tie }
}

# Clock pins of registers, SRAMs and partitions that no walk reached, and the
# stages above them, are left without a clock.
set sinks [lmap name [dict keys $registers] { if {[dict exists $spares $name]} continue; set name }]
foreach cell [get_cells -quiet -filter "ref_name == fkns_part" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { lappend sinks [get_full_name $pin] }
  }
}
set unreached {}
set queue [lmap name $sinks { if {[dict exists $tree $name]} continue; get_pins $name }]
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set name [get_full_name $pin]
  if {[dict exists $tree $name] || [dict exists $unreached $name]} continue
  dict set unreached $name [pin_kind $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver_cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $driver_cell]
    if {$lib_cell eq ""} continue
    if {[get_property $lib_cell is_clock_gate]} {
      set input [get_pins -quiet -of_objects $driver_cell -filter "lib_pin_name == CLK"]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
    } else {
      continue
    }
    dict set unreached [get_full_name $driver] [pin_kind $input]
    lappend queue {*}$input
  }
}

# A clock net without parasitics means that the SPEF is not of this layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  slew_fail "cannot read report_parasitic_annotation" [split $annotation \n]
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![dict exists $tree $name]} continue
  set net [get_nets -quiet -of_objects [lindex [dict get $tree $name] 0]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare [get_full_name $net]
  }
}
if {[llength $bare]} { slew_fail "clock nets without parasitics in $spef" $bare }

# ==============================================================================
# Slews
# ==============================================================================

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

set kinds {port buffer inverter delay gate register sram partition other}
set worst {}
set over {}
set unclocked {}
dict for {name kind} $unreached { lappend unclocked [list $name $kind] }

set rows {}
dict for {name entry} $tree {
  lassign $entry pin kind pin_clocks
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival] || ![finite $rise] || $rise <= 0.0} {
    lappend unclocked [list $name $kind]
    continue
  }
  if {![finite $fall]} { slew_fail "$name has no falling slew" }
  set limit [tcl::mathfunc::min {*}[lmap clock $pin_clocks { dict get $clock_limits $clock }]]
  set verdict pass
  if {$rise > $limit || $fall > $limit} {
    set verdict fail
    lappend over [list $name $kind $rise $fall $limit [expr {max($rise, $fall)}]]
  }
  lappend rows [list [join $pin_clocks ,] $name $kind $rise $fall $limit $verdict]
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list 0 0.0 {} 0.0 {} $limit]
  }
  lassign [dict get $worst $kind] count worst_rise rise_pin worst_fall fall_pin kind_limit
  incr count
  if {$rise > $worst_rise} { set worst_rise $rise; set rise_pin $name }
  if {$fall > $worst_fall} { set worst_fall $fall; set fall_pin $name }
  dict set worst $kind [list $count $worst_rise $rise_pin $worst_fall $fall_pin [expr {min($kind_limit, $limit)}]]
}
if {![llength $rows]} { slew_fail "no pin of any clock tree has a slew" }

# ==============================================================================
# Report
# ==============================================================================

set table_file [open $table.new w]
puts $table_file [join {clock pin kind rise_ps fall_ps limit_ps verdict} \t]
foreach row [lsort -index 1 $rows] {
  lassign $row pin_clocks name kind rise fall limit verdict
  puts $table_file [join [list $pin_clocks $name $kind [format %.2f $rise] [format %.2f $fall] [format %.1f $limit] $verdict] \t]
}
close $table_file

set text [open $report.new w]
proc line {key args} {
  puts $::text [string trimright [format "%-12s %s" $key [join $args "  "]]]
}
line level       $level
line corner      $corner
line mode        $mode
line database    $database
line parasitics  $spef
line constraints $sdc
if {[llength $scan_pins]} { line scan_enable [llength $scan_pins] }
line spares      [dict size $spares]
foreach clock $clocks {
  line limit [get_name $clock] [format %.1f [dict get $clock_limits [get_name $clock]]]
}
foreach kind $kinds {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] count worst_rise rise_pin worst_fall fall_pin limit
  set verdict [expr {max($worst_rise, $worst_fall) > $limit ? "fail" : "pass"}]
  line kind $kind $count [format %.2f $worst_rise] [format %.2f $worst_fall] [format %.1f $limit] $verdict
  line worst $kind $rise_pin $fall_pin
}
set over [lsort -real -decreasing -index 5 $over]
foreach entry $over {
  lassign $entry name kind rise fall limit
  line over $name $kind [format %.2f $rise] [format %.2f $fall] [format %.1f $limit]
}
foreach entry [lsort -index 0 $unclocked] {
  line unclocked {*}$entry
}
foreach name [lsort [dict keys $spares]] {
  line spare $name [dict get $spares $name]
}
set failed [expr {[llength $over] || [llength $unclocked]}]
line verdict [expr {$failed ? "fail" : "pass"}]
line end
close $text
file rename -force $table.new $table
file rename -force $report.new $report

if {[llength $over]} {
  puts "CLOCK SLEW FAIL: $run: [llength $over] pins over the clock-path limit, worst [lindex $over 0 0]"
}
if {[llength $unclocked]} {
  puts "CLOCK SLEW FAIL: $run: [llength $unclocked] pins of the trees without a rising clock edge, first [lindex [lsort -index 0 $unclocked] 0 0]"
}
puts "clock slew: $run, [llength $rows] pins, [dict size $spares] spare flops tied off, see $report"
exit $failed
