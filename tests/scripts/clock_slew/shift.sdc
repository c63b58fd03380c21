# ------------------------------------------------------------------------------
# shift.sdc   Clock slew case, shift mode
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name clk -period 1000 [get_ports clk]

# Held to 60 ps, as the levels' own constraints are
set_max_transition -clock_path 60 [all_clocks]

# scan_en stays free, as in the levels' shift mode

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
