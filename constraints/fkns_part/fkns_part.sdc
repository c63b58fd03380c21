# ------------------------------------------------------------------------------
# fkns_part.sdc   Partition constraints shared by every mode
# ------------------------------------------------------------------------------

# Each mode file sets sdc_mode (func, shift, capture or free) and sdc_drivers
# before it sources this file. Times are in ps and loads in fF.

set_units -time ps -capacitance fF

# ==============================================================================
# Clock
# ==============================================================================

if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The trees are built for a slew of 50 ps. Every pin of them is held to 60 ps,
# which leaves 10 ps for the routed wires and the slow corner.
set_max_transition -clock_path 60 [all_clocks]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has one timing view for every corner, so it takes the 10% derate of
# a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ==============================================================================
# Test modes
# ==============================================================================

switch $sdc_mode {
  func {
    # Functional mode: the scan muxes select functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test logic is idle.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # scan_en stays free in shift mode and is timed from its port, because
    # the tester changes it between the shift and the capture of every
    # pattern.
    # Shift mode: test logic is active.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture mode: functional data is captured at the functional period.
    set_case_analysis 0 [get_ports scan_en]
    # Capture mode: test logic is active.
    set_case_analysis 1 [get_ports test_mode]
  }
  free {
  }
  default {
    error "unknown mode $sdc_mode"
  }
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

# Timing views are written without the driving cell, because the view would
# count its delay into every arc.
if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================

# Budgets count from the mean clock arrival at the partition's registers. Every
# port is registered on both sides, so each stage between the top's strip
# registers, or the neighbouring partition, and the port register is split
# evenly: 470 ps outside and the rest of the period inside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set stage_budget 470

# load stream, south
set load_inputs  [get_ports {ld_valid ld_data* ld_slot ld_kind ld_tile* ld_last}]
set load_outputs [get_ports ld_free]
set_input_delay  {*}$core -max $stage_budget $load_inputs
set_input_delay  {*}$core -min 0             $load_inputs
set_output_delay {*}$core -max $stage_budget $load_outputs
set_output_delay {*}$core -min 0             $load_outputs

# unload stream, north
set unload_inputs  [get_ports ul_credit]
set unload_outputs [get_ports {ul_valid ul_data* ul_slot ul_tile* ul_last}]
set_input_delay  {*}$core -max $stage_budget $unload_inputs
set_input_delay  {*}$core -min 0             $unload_inputs
set_output_delay {*}$core -max $stage_budget $unload_outputs
set_output_delay {*}$core -min 0             $unload_outputs

# profile broadcast, west in and east out
set profile_inputs  [get_ports prof_in_*]
set profile_outputs [get_ports prof_out_*]
set_input_delay  {*}$core -max $stage_budget $profile_inputs
set_input_delay  {*}$core -min 0             $profile_inputs
set_output_delay {*}$core -max $stage_budget $profile_outputs
set_output_delay {*}$core -min 0             $profile_outputs

# control, status and the synchronized core reset, south
set control_inputs  [get_ports {rst_n cfg_* bist_start}]
set control_outputs [get_ports {bist_done bist_fail* err_* busy}]
set_input_delay  {*}$core -max $stage_budget $control_inputs
set_input_delay  {*}$core -min 0             $control_inputs
set_output_delay {*}$core -max $stage_budget $control_outputs
set_output_delay {*}$core -min 0             $control_outputs

# Earliest launch from outside. A minimum of 0 makes the port registers hold
# against the capture clock derated late over its whole latency, which took
# about three hold buffers an input. Where the top's strip registers, or the
# neighbouring partition, launch later than the mean arrival at FF by their
# clock-to-output and wire, the minimum carries that launch, less 5 ps and in
# steps of 5 ps. The figures are the earliest arrivals at each group's pins
# over the four instances in flat timing of release 1.0 (run record "Hold
# buffers after the clock tree"). The profile data reach the first partition
# from the top's profile stage, which the top clocks about 45 ps late at FF
# for this budget, and the other partitions from their neighbours, at least
# 45 ps late. Flat timing across both levels, at every mode and corner,
# checks every figure on the final layouts.
set_input_delay {*}$core -min 40 [get_ports prof_in_data*]
set_input_delay {*}$core -min 40 [get_ports ld_valid]
set_input_delay {*}$core -min 5  [get_ports {ld_kind ld_slot ld_last}]
set_input_delay {*}$core -min 35 [get_ports ul_credit]
set_input_delay {*}$core -min 30 [get_ports prof_in_addr*]
set_input_delay {*}$core -min 20 [get_ports prof_in_valid]
set_input_delay {*}$core -min 5  [get_ports prof_in_kind]
set_input_delay {*}$core -min 15 [get_ports cfg_power_shift*]
set_input_delay {*}$core -min 5  [get_ports rst_n]

# test, south
# The chains are timed in shift mode alone, since scan_out is held low
# otherwise. There the test ports take the tester's 4.5 ns at the top's pins
# plus 0.5 ns of the top's own wiring.
if {$sdc_mode eq "shift"} {
  set test_budget 5000
} else {
  set test_budget $stage_budget
}
set test_inputs [get_ports {scan_in*}]
if {$sdc_mode ne "free"} {
  lappend test_inputs {*}[get_ports {scan_en test_mode}]
}
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0            $test_inputs
if {$sdc_mode eq "shift"} {
  set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
  set_output_delay {*}$core -min 0            [get_ports scan_out*]
}

# The layout's free mode runs at the functional period, so it times only the
# hold of scan_en. Shift mode times its setup.
if {$sdc_mode eq "free"} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# scan_en also holds the scan outputs low outside shift mode. The tester
# raises it at least one shift cycle before the first strobe of scan_out, as
# the scan flush asserts, so that path has two cycles (Veranda-FKNS
# integration notes, section 6.1).
if {$sdc_mode eq "shift"} {
  # scan_out is strobed no earlier than one shift cycle after scan_en rises.
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
  # Hold stays at the launch edge of the two-cycle setup.
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out*]
}
