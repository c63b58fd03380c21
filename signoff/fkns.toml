# ------------------------------------------------------------------------------
# fkns.toml   Sign-off configuration of the suppressor top level
# ------------------------------------------------------------------------------

include = "signoff/fkns.limits.toml"
design  = "designs/fkns.json"

[files]
synth = "build/fkns/synth.v"
def   = "build/fkns/final.def"
gds   = "build/fkns/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fkns/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fkns/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fkns/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros and the hardened partition
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fkns_part"
lef  = "build/fkns_part/fkns_part.lef"
gds  = "build/fkns_part/final.gds"
lib  = { slow = "build/fkns_part/fkns_part_SS.lib", typical = "build/fkns_part/fkns_part_TT.lib", fast = "build/fkns_part/fkns_part_FF.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The supply enters at the bumps, 20 um squares of M9 at 50 um pitch in a
# checkerboard centred on the die, each fed at its centre.
[power]
# 18 x 4 bumps, written by scripts/bump_sources.py from the top's DEF
sources.VDD = [
  ["M9", 32.380, 39.345],
  ["M9", 32.380, 139.345],
  ["M9", 82.380, 89.345],
  ["M9", 82.380, 189.345],
  ["M9", 132.380, 39.345],
  ["M9", 132.380, 139.345],
  ["M9", 182.380, 89.345],
  ["M9", 182.380, 189.345],
  ["M9", 232.380, 39.345],
  ["M9", 232.380, 139.345],
  ["M9", 282.380, 89.345],
  ["M9", 282.380, 189.345],
  ["M9", 332.380, 39.345],
  ["M9", 332.380, 139.345],
  ["M9", 382.380, 89.345],
  ["M9", 382.380, 189.345],
  ["M9", 432.380, 39.345],
  ["M9", 432.380, 139.345],
  ["M9", 482.380, 89.345],
  ["M9", 482.380, 189.345],
  ["M9", 532.380, 39.345],
  ["M9", 532.380, 139.345],
  ["M9", 582.380, 89.345],
  ["M9", 582.380, 189.345],
  ["M9", 632.380, 39.345],
  ["M9", 632.380, 139.345],
  ["M9", 682.380, 89.345],
  ["M9", 682.380, 189.345],
  ["M9", 732.380, 39.345],
  ["M9", 732.380, 139.345],
  ["M9", 782.380, 89.345],
  ["M9", 782.380, 189.345],
  ["M9", 832.380, 39.345],
  ["M9", 832.380, 139.345],
  ["M9", 882.380, 89.345],
  ["M9", 882.380, 189.345],
]
sources.VSS = [
  ["M9", 32.380, 89.345],
  ["M9", 32.380, 189.345],
  ["M9", 82.380, 39.345],
  ["M9", 82.380, 139.345],
  ["M9", 132.380, 89.345],
  ["M9", 132.380, 189.345],
  ["M9", 182.380, 39.345],
  ["M9", 182.380, 139.345],
  ["M9", 232.380, 89.345],
  ["M9", 232.380, 189.345],
  ["M9", 282.380, 39.345],
  ["M9", 282.380, 139.345],
  ["M9", 332.380, 89.345],
  ["M9", 332.380, 189.345],
  ["M9", 382.380, 39.345],
  ["M9", 382.380, 139.345],
  ["M9", 432.380, 89.345],
  ["M9", 432.380, 189.345],
  ["M9", 482.380, 39.345],
  ["M9", 482.380, 139.345],
  ["M9", 532.380, 89.345],
  ["M9", 532.380, 189.345],
  ["M9", 582.380, 39.345],
  ["M9", 582.380, 139.345],
  ["M9", 632.380, 89.345],
  ["M9", 632.380, 189.345],
  ["M9", 682.380, 39.345],
  ["M9", 682.380, 139.345],
  ["M9", 732.380, 89.345],
  ["M9", 732.380, 189.345],
  ["M9", 782.380, 39.345],
  ["M9", 782.380, 139.345],
  ["M9", 832.380, 89.345],
  ["M9", 832.380, 189.345],
  ["M9", 882.380, 39.345],
  ["M9", 882.380, 139.345],
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "asynchronous core reset from outside, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
reason = "asynchronous APB reset from outside, synchronized into pclk and into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "APB request, a level that stays high until the acknowledge is seen, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge"]
reason = "APB acknowledge, a level that stays high until the request falls, into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata"]
reason = "held from the request's rise until the acknowledge returns, read in clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.answer_rdata", "u_apb.answer_error"]
reason = "held from the acknowledge's rise until the request falls, read in pclk behind the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
