# ------------------------------------------------------------------------------
# fkns_part.toml   Sign-off configuration of the suppressor partition
# ------------------------------------------------------------------------------

include = "signoff/fkns_part.limits.toml"
design  = "designs/fkns_part.json"

[files]
synth = "build/fkns_part/synth.v"
def   = "build/fkns_part/final.def"
gds   = "build/fkns_part/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fkns_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fkns_part/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fkns_part/capture.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Each stage from the top's strip registers, or from the neighbouring
# partition, is split evenly at the partition's pins: 470 ps outside and the
# rest of the period inside. The test ports take the tester's 4.5 ns plus 0.5 ns
# of the top's wiring in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Minimum input delays that carry the top's earliest launch at FF, as the
# constraints give them with their reason; the rest keep 0.
[[timing.port]]
name      = "ld_valid"
modes     = ["func", "shift", "capture"]
input_ns  = [0.040, 0.470]

[[timing.port]]
name      = "ld_kind"
modes     = ["func", "shift", "capture"]
input_ns  = [0.005, 0.470]

[[timing.port]]
name      = "ld_slot"
modes     = ["func", "shift", "capture"]
input_ns  = [0.005, 0.470]

[[timing.port]]
name      = "ld_last"
modes     = ["func", "shift", "capture"]
input_ns  = [0.005, 0.470]

[[timing.port]]
name      = "ul_credit"
modes     = ["func", "shift", "capture"]
input_ns  = [0.035, 0.470]

[[timing.port]]
name      = "prof_in_data*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.040, 0.470]

[[timing.port]]
name      = "prof_in_addr*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.030, 0.470]

[[timing.port]]
name      = "prof_in_valid"
modes     = ["func", "shift", "capture"]
input_ns  = [0.020, 0.470]

[[timing.port]]
name      = "prof_in_kind"
modes     = ["func", "shift", "capture"]
input_ns  = [0.005, 0.470]

[[timing.port]]
name      = "cfg_power_shift*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.015, 0.470]

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift", "capture"]
input_ns  = [0.005, 0.470]

[[timing.port]]
name      = "*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The partition is tested where it stands, in the top's testbench, which
# also holds the top's profile SRAMs.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Peak load is the workload run's steady window at the full tile rate, from
# the first to the last tile of its rate measurement, which the run prints.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every level has the tester's test_mode port; the partition's logic reads only scan_en"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Partition alone
# ------------------------------------------------------------------------------

# Load beats with no free buffer, and during the memory test, cannot be sent
# from the top's ports, so this bench drives the partition directly. It also
# times a gain pass to start at profile word 1, which the noise SRAM's model
# checks, and sends a full-scale tile without the window, which saturates the
# first butterflies of both lanes. Both tiles are checked against the model.
[[extra_bench]]
top      = "fkns_part_tb"
files    = ["tb/fkns_part_tb.sv"]
plusargs = [
  "+test=refusals",
  "+test=refusals +stuck_macro=u_buffers.g_macro[1],u_noise.g_macro[0]:21 +stuck_bit=90",
  "+test=gain_start +gain_start=u_noise.g_macro[0]:1",
  "+test=saturation",
]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Two more stages in each gain lane take a bin's read-to-write distance to
# 21 cycles, and the bound assertion in part_gain must stop the bench.
[[fault]]
name  = "gain_pipeline_long"
patch = "tests/faults/gain_pipeline_long.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Frozen pins
# ------------------------------------------------------------------------------

# The pins, their order along each edge, and the die and core stay as in
# release 1.1. make writes the start layout from the level's pin plan (die,
# core and pins) with the cells of the build's floorplan, which the check
# requires in a start but does not judge here.
[frozen]
start = "build/fkns_part/pin_start.def"
keep  = ["pins", "pin_order", "outline"]
