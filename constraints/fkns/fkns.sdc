# ------------------------------------------------------------------------------
# fkns.sdc   Top-level constraints shared by every mode
# ------------------------------------------------------------------------------

# Each mode file sets sdc_mode (func, shift, capture or free) and sdc_drivers
# before it sources this file. Times are in ps and loads in fF.

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}
set apb_period 10000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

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

# The SRAMs have one timing view for every corner, so they take the 10% derate
# of a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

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

if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ==============================================================================
# Port budgets, clk
# ==============================================================================

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# The tester's budget applies to every port while the core clock runs at the
# shift period.
if {$sdc_mode eq "shift"} {
  set input_stream_budget  4500
  set output_stream_budget 4500
} else {
  set input_stream_budget  380
  set output_stream_budget 420
}
set west_budget 4500

# input stream, south
set stream_inputs [get_ports {in_valid in_data* in_fiber* in_tile* in_last}]
set_input_delay  {*}$core -max $input_stream_budget $stream_inputs
set_input_delay  {*}$core -min 0                    $stream_inputs
set_output_delay {*}$core -max $input_stream_budget [get_ports in_ready]
set_output_delay {*}$core -min 0                    [get_ports in_ready]

# output stream, north
set stream_outputs [get_ports {out_valid out_data* out_fiber* out_tile* out_last}]
set_input_delay  {*}$core -max $output_stream_budget [get_ports out_ready]
set_input_delay  {*}$core -min 0                     [get_ports out_ready]
set_output_delay {*}$core -max $output_stream_budget $stream_outputs
set_output_delay {*}$core -min 0                     $stream_outputs

# scan chains of the partitions and of the top's clk domain, west
# scan_out is held low outside shift mode, so it is timed there alone. The free
# mode, which the layout uses to repair shift paths with the functional ones,
# times scan_in as functional mode does, so that the layout repairs hold on
# the first link of each chain within its setup budget.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $west_budget $core_scan_inputs
set_input_delay {*}$core -min 0            $core_scan_inputs
if {$sdc_mode eq "shift"} {
  set_output_delay {*}$core -max $west_budget $core_scan_outputs
  set_output_delay {*}$core -min 0            $core_scan_outputs
}

# In functional and capture mode scan_en holds every scan mux on its
# functional input, so scan_in reaches only flops' scan inputs, the
# partitions' chains included, and no state depends on it: a scan flop's next
# state with SE low is its D input alone. The proof of a placed netlist
# against the RTL, which holds scan_en low and in which scan_in reaches
# nothing, shows it. The tester still drives scan_in within its 4.5 ns budget,
# so these paths get six core periods, in the layout's free mode too.
if {$sdc_mode in {func capture free}} {
  set all_scan_inputs [get_ports scan_in*]
  # scan_in is read by no state while scan_en is low; six periods cover the budget.
  set_multicycle_path -setup 6 -from $all_scan_inputs
  # Hold stays at the launch edge of the six-period setup.
  set_multicycle_path -hold 5 -from $all_scan_inputs
}

# scan enable and test mode, west
# The layout's free mode runs at the functional period, so it times only the
# hold of scan_en. Shift mode times its setup.
if {$sdc_mode ne "free"} {
  set_input_delay {*}$core -max $west_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0            [get_ports {scan_en test_mode}]
} else {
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

# ==============================================================================
# Port budgets, pclk
# ==============================================================================

# APB, west
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb -max $west_budget $apb_inputs
set_input_delay  {*}$apb -min 0            $apb_inputs
set_output_delay {*}$apb -max $west_budget $apb_outputs
set_output_delay {*}$apb -min 0            $apb_outputs

# scan chain of the top's pclk domain, west
set_input_delay {*}$apb -max $west_budget [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0            [get_ports {scan_in[19]}]
if {$sdc_mode eq "shift"} {
  set_output_delay {*}$apb -max $west_budget [get_ports {scan_out[19]}]
  set_output_delay {*}$apb -min 0            [get_ports {scan_out[19]}]
}

# scan enable of the top's pclk domain, west
# In the layout's free mode scan_en's hold is timed against pclk as well.
if {$sdc_mode eq "free"} {
  set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
}

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

# rst_n enters the core through a two-flop synchronizer, and clears in_ready
# and out_valid at their pins. Its input delay counts from the mean clock
# arrival, as the port budgets do, so that its paths to the two outputs are
# timed to their budgets in each mode's period. Its maximum is 1 ps, since a
# budget against the mean arrival must lie above it.
set_input_delay {*}$core -max 1 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# first stage of the core reset synchronizer
set core_reset_first [get_pins {u_core_reset_sync.first_stage*/D}]

# rst_n is asynchronous to the synchronizer: that path is bounded, not timed to clk.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first

# The synchronizer's first stage may sample rst_n in any cycle.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# presetn enters both domains through two-flop synchronizers, and clears
# pready at its pin. Its input delay counts from the mean pclk arrival, so
# that its path to pready is timed to the APB budget in pclk's period, with a
# maximum of 1 ps as for rst_n.
set_input_delay {*}$apb -max 1 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# first stages of the APB and bridge reset synchronizers
set apb_reset_first [get_pins {u_apb_reset_sync.first_stage*/D u_bridge_reset_sync.first_stage*/D}]

# presetn is asynchronous to the synchronizers: those paths are bounded, not timed to a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first

# The synchronizers' first stages may sample presetn in any cycle.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first

# A reset's rise cannot reach its gated outputs: the registers behind the
# gates are held low by the synchronous reset for the minimum reset length,
# which the testbench asserts at each rise. Only the fall is timed.
set_false_path -rise_from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
set_false_path -rise_from [get_ports presetn] -to [get_ports pready]

# ==============================================================================
# Crossings between pclk and clk
# ==============================================================================

# The APB request crosses into clk through a two-flop synchronizer, and the
# address and write data that it qualifies are held until the acknowledge
# returns. Every path from pclk to clk is bounded to one core period, so the
# held words have settled before the synchronized request is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The synchronizer's first stage and the held words have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge crosses back into pclk through a two-flop synchronizer, and
# the read data and error flag that it qualifies are held until the request
# falls. Every path from clk to pclk is bounded to one core period for the same
# reason.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The synchronizer's first stage and the held words have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan_en's budget counts from clk, and it also reaches the scan enables of
# the pclk chain. Every path from clk to pclk is bounded to one core period,
# which that budget cannot meet, so in shift mode those 90 pins are held and
# flat timing times them against pclk (Veranda-FKNS integration notes,
# section 5).
# The chain is stitched in layout, so a synthesized netlist has neither pins.
if {$sdc_mode eq "shift"} {
  set pclk_scan_enables [get_pins -quiet -of_objects [all_registers -cells -clock pclk] -filter "lib_pin_name == SE"]
}
if {$sdc_mode eq "shift" && [llength $pclk_scan_enables]} {
  # The pclk chain's scan enables are timed against pclk by flat timing.
  set_case_analysis 1 $pclk_scan_enables
  # scan_out[19] takes scan_en only through its gate, as the pclk chain's enables do.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[19]}]
}
