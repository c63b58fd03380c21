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

# Peak load is the workload run's steady window at the full tile rate, from
# the first to the last tile of its rate measurement, which the run prints.
# The supply enters at the bumps, 20 um squares of M9 at 50 um pitch in a
# checkerboard centred on the die, each slotted into seven fingers that the
# bump contacts at their middles.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
# 17 x 4 bumps of seven fingers, written by scripts/bump_sources.py from the top's DEF
sources.VDD = [
  ["M9", 23.540, 33.135],
  ["M9", 26.540, 33.135],
  ["M9", 29.540, 33.135],
  ["M9", 32.540, 33.135],
  ["M9", 35.540, 33.135],
  ["M9", 38.540, 33.135],
  ["M9", 41.540, 33.135],
  ["M9", 23.540, 133.135],
  ["M9", 26.540, 133.135],
  ["M9", 29.540, 133.135],
  ["M9", 32.540, 133.135],
  ["M9", 35.540, 133.135],
  ["M9", 38.540, 133.135],
  ["M9", 41.540, 133.135],
  ["M9", 73.540, 83.135],
  ["M9", 76.540, 83.135],
  ["M9", 79.540, 83.135],
  ["M9", 82.540, 83.135],
  ["M9", 85.540, 83.135],
  ["M9", 88.540, 83.135],
  ["M9", 91.540, 83.135],
  ["M9", 73.540, 183.135],
  ["M9", 76.540, 183.135],
  ["M9", 79.540, 183.135],
  ["M9", 82.540, 183.135],
  ["M9", 85.540, 183.135],
  ["M9", 88.540, 183.135],
  ["M9", 91.540, 183.135],
  ["M9", 123.540, 33.135],
  ["M9", 126.540, 33.135],
  ["M9", 129.540, 33.135],
  ["M9", 132.540, 33.135],
  ["M9", 135.540, 33.135],
  ["M9", 138.540, 33.135],
  ["M9", 141.540, 33.135],
  ["M9", 123.540, 133.135],
  ["M9", 126.540, 133.135],
  ["M9", 129.540, 133.135],
  ["M9", 132.540, 133.135],
  ["M9", 135.540, 133.135],
  ["M9", 138.540, 133.135],
  ["M9", 141.540, 133.135],
  ["M9", 173.540, 83.135],
  ["M9", 176.540, 83.135],
  ["M9", 179.540, 83.135],
  ["M9", 182.540, 83.135],
  ["M9", 185.540, 83.135],
  ["M9", 188.540, 83.135],
  ["M9", 191.540, 83.135],
  ["M9", 173.540, 183.135],
  ["M9", 176.540, 183.135],
  ["M9", 179.540, 183.135],
  ["M9", 182.540, 183.135],
  ["M9", 185.540, 183.135],
  ["M9", 188.540, 183.135],
  ["M9", 191.540, 183.135],
  ["M9", 223.540, 33.135],
  ["M9", 226.540, 33.135],
  ["M9", 229.540, 33.135],
  ["M9", 232.540, 33.135],
  ["M9", 235.540, 33.135],
  ["M9", 238.540, 33.135],
  ["M9", 241.540, 33.135],
  ["M9", 223.540, 133.135],
  ["M9", 226.540, 133.135],
  ["M9", 229.540, 133.135],
  ["M9", 232.540, 133.135],
  ["M9", 235.540, 133.135],
  ["M9", 238.540, 133.135],
  ["M9", 241.540, 133.135],
  ["M9", 273.540, 83.135],
  ["M9", 276.540, 83.135],
  ["M9", 279.540, 83.135],
  ["M9", 282.540, 83.135],
  ["M9", 285.540, 83.135],
  ["M9", 288.540, 83.135],
  ["M9", 291.540, 83.135],
  ["M9", 273.540, 183.135],
  ["M9", 276.540, 183.135],
  ["M9", 279.540, 183.135],
  ["M9", 282.540, 183.135],
  ["M9", 285.540, 183.135],
  ["M9", 288.540, 183.135],
  ["M9", 291.540, 183.135],
  ["M9", 323.540, 33.135],
  ["M9", 326.540, 33.135],
  ["M9", 329.540, 33.135],
  ["M9", 332.540, 33.135],
  ["M9", 335.540, 33.135],
  ["M9", 338.540, 33.135],
  ["M9", 341.540, 33.135],
  ["M9", 323.540, 133.135],
  ["M9", 326.540, 133.135],
  ["M9", 329.540, 133.135],
  ["M9", 332.540, 133.135],
  ["M9", 335.540, 133.135],
  ["M9", 338.540, 133.135],
  ["M9", 341.540, 133.135],
  ["M9", 373.540, 83.135],
  ["M9", 376.540, 83.135],
  ["M9", 379.540, 83.135],
  ["M9", 382.540, 83.135],
  ["M9", 385.540, 83.135],
  ["M9", 388.540, 83.135],
  ["M9", 391.540, 83.135],
  ["M9", 373.540, 183.135],
  ["M9", 376.540, 183.135],
  ["M9", 379.540, 183.135],
  ["M9", 382.540, 183.135],
  ["M9", 385.540, 183.135],
  ["M9", 388.540, 183.135],
  ["M9", 391.540, 183.135],
  ["M9", 423.540, 33.135],
  ["M9", 426.540, 33.135],
  ["M9", 429.540, 33.135],
  ["M9", 432.540, 33.135],
  ["M9", 435.540, 33.135],
  ["M9", 438.540, 33.135],
  ["M9", 441.540, 33.135],
  ["M9", 423.540, 133.135],
  ["M9", 426.540, 133.135],
  ["M9", 429.540, 133.135],
  ["M9", 432.540, 133.135],
  ["M9", 435.540, 133.135],
  ["M9", 438.540, 133.135],
  ["M9", 441.540, 133.135],
  ["M9", 473.540, 83.135],
  ["M9", 476.540, 83.135],
  ["M9", 479.540, 83.135],
  ["M9", 482.540, 83.135],
  ["M9", 485.540, 83.135],
  ["M9", 488.540, 83.135],
  ["M9", 491.540, 83.135],
  ["M9", 473.540, 183.135],
  ["M9", 476.540, 183.135],
  ["M9", 479.540, 183.135],
  ["M9", 482.540, 183.135],
  ["M9", 485.540, 183.135],
  ["M9", 488.540, 183.135],
  ["M9", 491.540, 183.135],
  ["M9", 523.540, 33.135],
  ["M9", 526.540, 33.135],
  ["M9", 529.540, 33.135],
  ["M9", 532.540, 33.135],
  ["M9", 535.540, 33.135],
  ["M9", 538.540, 33.135],
  ["M9", 541.540, 33.135],
  ["M9", 523.540, 133.135],
  ["M9", 526.540, 133.135],
  ["M9", 529.540, 133.135],
  ["M9", 532.540, 133.135],
  ["M9", 535.540, 133.135],
  ["M9", 538.540, 133.135],
  ["M9", 541.540, 133.135],
  ["M9", 573.540, 83.135],
  ["M9", 576.540, 83.135],
  ["M9", 579.540, 83.135],
  ["M9", 582.540, 83.135],
  ["M9", 585.540, 83.135],
  ["M9", 588.540, 83.135],
  ["M9", 591.540, 83.135],
  ["M9", 573.540, 183.135],
  ["M9", 576.540, 183.135],
  ["M9", 579.540, 183.135],
  ["M9", 582.540, 183.135],
  ["M9", 585.540, 183.135],
  ["M9", 588.540, 183.135],
  ["M9", 591.540, 183.135],
  ["M9", 623.540, 33.135],
  ["M9", 626.540, 33.135],
  ["M9", 629.540, 33.135],
  ["M9", 632.540, 33.135],
  ["M9", 635.540, 33.135],
  ["M9", 638.540, 33.135],
  ["M9", 641.540, 33.135],
  ["M9", 623.540, 133.135],
  ["M9", 626.540, 133.135],
  ["M9", 629.540, 133.135],
  ["M9", 632.540, 133.135],
  ["M9", 635.540, 133.135],
  ["M9", 638.540, 133.135],
  ["M9", 641.540, 133.135],
  ["M9", 673.540, 83.135],
  ["M9", 676.540, 83.135],
  ["M9", 679.540, 83.135],
  ["M9", 682.540, 83.135],
  ["M9", 685.540, 83.135],
  ["M9", 688.540, 83.135],
  ["M9", 691.540, 83.135],
  ["M9", 673.540, 183.135],
  ["M9", 676.540, 183.135],
  ["M9", 679.540, 183.135],
  ["M9", 682.540, 183.135],
  ["M9", 685.540, 183.135],
  ["M9", 688.540, 183.135],
  ["M9", 691.540, 183.135],
  ["M9", 723.540, 33.135],
  ["M9", 726.540, 33.135],
  ["M9", 729.540, 33.135],
  ["M9", 732.540, 33.135],
  ["M9", 735.540, 33.135],
  ["M9", 738.540, 33.135],
  ["M9", 741.540, 33.135],
  ["M9", 723.540, 133.135],
  ["M9", 726.540, 133.135],
  ["M9", 729.540, 133.135],
  ["M9", 732.540, 133.135],
  ["M9", 735.540, 133.135],
  ["M9", 738.540, 133.135],
  ["M9", 741.540, 133.135],
  ["M9", 773.540, 83.135],
  ["M9", 776.540, 83.135],
  ["M9", 779.540, 83.135],
  ["M9", 782.540, 83.135],
  ["M9", 785.540, 83.135],
  ["M9", 788.540, 83.135],
  ["M9", 791.540, 83.135],
  ["M9", 773.540, 183.135],
  ["M9", 776.540, 183.135],
  ["M9", 779.540, 183.135],
  ["M9", 782.540, 183.135],
  ["M9", 785.540, 183.135],
  ["M9", 788.540, 183.135],
  ["M9", 791.540, 183.135],
  ["M9", 823.540, 33.135],
  ["M9", 826.540, 33.135],
  ["M9", 829.540, 33.135],
  ["M9", 832.540, 33.135],
  ["M9", 835.540, 33.135],
  ["M9", 838.540, 33.135],
  ["M9", 841.540, 33.135],
  ["M9", 823.540, 133.135],
  ["M9", 826.540, 133.135],
  ["M9", 829.540, 133.135],
  ["M9", 832.540, 133.135],
  ["M9", 835.540, 133.135],
  ["M9", 838.540, 133.135],
  ["M9", 841.540, 133.135],
]
sources.VSS = [
  ["M9", 23.540, 83.135],
  ["M9", 26.540, 83.135],
  ["M9", 29.540, 83.135],
  ["M9", 32.540, 83.135],
  ["M9", 35.540, 83.135],
  ["M9", 38.540, 83.135],
  ["M9", 41.540, 83.135],
  ["M9", 23.540, 183.135],
  ["M9", 26.540, 183.135],
  ["M9", 29.540, 183.135],
  ["M9", 32.540, 183.135],
  ["M9", 35.540, 183.135],
  ["M9", 38.540, 183.135],
  ["M9", 41.540, 183.135],
  ["M9", 73.540, 33.135],
  ["M9", 76.540, 33.135],
  ["M9", 79.540, 33.135],
  ["M9", 82.540, 33.135],
  ["M9", 85.540, 33.135],
  ["M9", 88.540, 33.135],
  ["M9", 91.540, 33.135],
  ["M9", 73.540, 133.135],
  ["M9", 76.540, 133.135],
  ["M9", 79.540, 133.135],
  ["M9", 82.540, 133.135],
  ["M9", 85.540, 133.135],
  ["M9", 88.540, 133.135],
  ["M9", 91.540, 133.135],
  ["M9", 123.540, 83.135],
  ["M9", 126.540, 83.135],
  ["M9", 129.540, 83.135],
  ["M9", 132.540, 83.135],
  ["M9", 135.540, 83.135],
  ["M9", 138.540, 83.135],
  ["M9", 141.540, 83.135],
  ["M9", 123.540, 183.135],
  ["M9", 126.540, 183.135],
  ["M9", 129.540, 183.135],
  ["M9", 132.540, 183.135],
  ["M9", 135.540, 183.135],
  ["M9", 138.540, 183.135],
  ["M9", 141.540, 183.135],
  ["M9", 173.540, 33.135],
  ["M9", 176.540, 33.135],
  ["M9", 179.540, 33.135],
  ["M9", 182.540, 33.135],
  ["M9", 185.540, 33.135],
  ["M9", 188.540, 33.135],
  ["M9", 191.540, 33.135],
  ["M9", 173.540, 133.135],
  ["M9", 176.540, 133.135],
  ["M9", 179.540, 133.135],
  ["M9", 182.540, 133.135],
  ["M9", 185.540, 133.135],
  ["M9", 188.540, 133.135],
  ["M9", 191.540, 133.135],
  ["M9", 223.540, 83.135],
  ["M9", 226.540, 83.135],
  ["M9", 229.540, 83.135],
  ["M9", 232.540, 83.135],
  ["M9", 235.540, 83.135],
  ["M9", 238.540, 83.135],
  ["M9", 241.540, 83.135],
  ["M9", 223.540, 183.135],
  ["M9", 226.540, 183.135],
  ["M9", 229.540, 183.135],
  ["M9", 232.540, 183.135],
  ["M9", 235.540, 183.135],
  ["M9", 238.540, 183.135],
  ["M9", 241.540, 183.135],
  ["M9", 273.540, 33.135],
  ["M9", 276.540, 33.135],
  ["M9", 279.540, 33.135],
  ["M9", 282.540, 33.135],
  ["M9", 285.540, 33.135],
  ["M9", 288.540, 33.135],
  ["M9", 291.540, 33.135],
  ["M9", 273.540, 133.135],
  ["M9", 276.540, 133.135],
  ["M9", 279.540, 133.135],
  ["M9", 282.540, 133.135],
  ["M9", 285.540, 133.135],
  ["M9", 288.540, 133.135],
  ["M9", 291.540, 133.135],
  ["M9", 323.540, 83.135],
  ["M9", 326.540, 83.135],
  ["M9", 329.540, 83.135],
  ["M9", 332.540, 83.135],
  ["M9", 335.540, 83.135],
  ["M9", 338.540, 83.135],
  ["M9", 341.540, 83.135],
  ["M9", 323.540, 183.135],
  ["M9", 326.540, 183.135],
  ["M9", 329.540, 183.135],
  ["M9", 332.540, 183.135],
  ["M9", 335.540, 183.135],
  ["M9", 338.540, 183.135],
  ["M9", 341.540, 183.135],
  ["M9", 373.540, 33.135],
  ["M9", 376.540, 33.135],
  ["M9", 379.540, 33.135],
  ["M9", 382.540, 33.135],
  ["M9", 385.540, 33.135],
  ["M9", 388.540, 33.135],
  ["M9", 391.540, 33.135],
  ["M9", 373.540, 133.135],
  ["M9", 376.540, 133.135],
  ["M9", 379.540, 133.135],
  ["M9", 382.540, 133.135],
  ["M9", 385.540, 133.135],
  ["M9", 388.540, 133.135],
  ["M9", 391.540, 133.135],
  ["M9", 423.540, 83.135],
  ["M9", 426.540, 83.135],
  ["M9", 429.540, 83.135],
  ["M9", 432.540, 83.135],
  ["M9", 435.540, 83.135],
  ["M9", 438.540, 83.135],
  ["M9", 441.540, 83.135],
  ["M9", 423.540, 183.135],
  ["M9", 426.540, 183.135],
  ["M9", 429.540, 183.135],
  ["M9", 432.540, 183.135],
  ["M9", 435.540, 183.135],
  ["M9", 438.540, 183.135],
  ["M9", 441.540, 183.135],
  ["M9", 473.540, 33.135],
  ["M9", 476.540, 33.135],
  ["M9", 479.540, 33.135],
  ["M9", 482.540, 33.135],
  ["M9", 485.540, 33.135],
  ["M9", 488.540, 33.135],
  ["M9", 491.540, 33.135],
  ["M9", 473.540, 133.135],
  ["M9", 476.540, 133.135],
  ["M9", 479.540, 133.135],
  ["M9", 482.540, 133.135],
  ["M9", 485.540, 133.135],
  ["M9", 488.540, 133.135],
  ["M9", 491.540, 133.135],
  ["M9", 523.540, 83.135],
  ["M9", 526.540, 83.135],
  ["M9", 529.540, 83.135],
  ["M9", 532.540, 83.135],
  ["M9", 535.540, 83.135],
  ["M9", 538.540, 83.135],
  ["M9", 541.540, 83.135],
  ["M9", 523.540, 183.135],
  ["M9", 526.540, 183.135],
  ["M9", 529.540, 183.135],
  ["M9", 532.540, 183.135],
  ["M9", 535.540, 183.135],
  ["M9", 538.540, 183.135],
  ["M9", 541.540, 183.135],
  ["M9", 573.540, 33.135],
  ["M9", 576.540, 33.135],
  ["M9", 579.540, 33.135],
  ["M9", 582.540, 33.135],
  ["M9", 585.540, 33.135],
  ["M9", 588.540, 33.135],
  ["M9", 591.540, 33.135],
  ["M9", 573.540, 133.135],
  ["M9", 576.540, 133.135],
  ["M9", 579.540, 133.135],
  ["M9", 582.540, 133.135],
  ["M9", 585.540, 133.135],
  ["M9", 588.540, 133.135],
  ["M9", 591.540, 133.135],
  ["M9", 623.540, 83.135],
  ["M9", 626.540, 83.135],
  ["M9", 629.540, 83.135],
  ["M9", 632.540, 83.135],
  ["M9", 635.540, 83.135],
  ["M9", 638.540, 83.135],
  ["M9", 641.540, 83.135],
  ["M9", 623.540, 183.135],
  ["M9", 626.540, 183.135],
  ["M9", 629.540, 183.135],
  ["M9", 632.540, 183.135],
  ["M9", 635.540, 183.135],
  ["M9", 638.540, 183.135],
  ["M9", 641.540, 183.135],
  ["M9", 673.540, 33.135],
  ["M9", 676.540, 33.135],
  ["M9", 679.540, 33.135],
  ["M9", 682.540, 33.135],
  ["M9", 685.540, 33.135],
  ["M9", 688.540, 33.135],
  ["M9", 691.540, 33.135],
  ["M9", 673.540, 133.135],
  ["M9", 676.540, 133.135],
  ["M9", 679.540, 133.135],
  ["M9", 682.540, 133.135],
  ["M9", 685.540, 133.135],
  ["M9", 688.540, 133.135],
  ["M9", 691.540, 133.135],
  ["M9", 723.540, 83.135],
  ["M9", 726.540, 83.135],
  ["M9", 729.540, 83.135],
  ["M9", 732.540, 83.135],
  ["M9", 735.540, 83.135],
  ["M9", 738.540, 83.135],
  ["M9", 741.540, 83.135],
  ["M9", 723.540, 183.135],
  ["M9", 726.540, 183.135],
  ["M9", 729.540, 183.135],
  ["M9", 732.540, 183.135],
  ["M9", 735.540, 183.135],
  ["M9", 738.540, 183.135],
  ["M9", 741.540, 183.135],
  ["M9", 773.540, 33.135],
  ["M9", 776.540, 33.135],
  ["M9", 779.540, 33.135],
  ["M9", 782.540, 33.135],
  ["M9", 785.540, 33.135],
  ["M9", 788.540, 33.135],
  ["M9", 791.540, 33.135],
  ["M9", 773.540, 133.135],
  ["M9", 776.540, 133.135],
  ["M9", 779.540, 133.135],
  ["M9", 782.540, 133.135],
  ["M9", 785.540, 133.135],
  ["M9", 788.540, 133.135],
  ["M9", 791.540, 133.135],
  ["M9", 823.540, 83.135],
  ["M9", 826.540, 83.135],
  ["M9", 829.540, 83.135],
  ["M9", 832.540, 83.135],
  ["M9", 835.540, 83.135],
  ["M9", 838.540, 83.135],
  ["M9", 841.540, 83.135],
  ["M9", 823.540, 183.135],
  ["M9", 826.540, 183.135],
  ["M9", 829.540, 183.135],
  ["M9", 832.540, 183.135],
  ["M9", 835.540, 183.135],
  ["M9", 838.540, 183.135],
  ["M9", 841.540, 183.135],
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

# In shift mode the pclk chain's scan enables are held at 1, so the held
# words are links of that chain; func and capture judge their crossing.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata"]
reason = "links of the pclk chain in shift mode, whose scan enables the constraints hold; checked as qualified in func and capture"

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

# ------------------------------------------------------------------------------
# Frozen pins
# ------------------------------------------------------------------------------

# The pins, their order along each edge, and the die and core stay as in
# release 1.1. make writes the start layout from the level's pin plan (die,
# core and pins) with the cells of the build's floorplan, which the check
# requires in a start but does not judge here.
[frozen]
start = "build/fkns/pin_start.def"
keep  = ["pins", "pin_order", "outline"]
