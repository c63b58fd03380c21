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
# checkerboard centred on the die, each slotted into seven fingers that the
# bump contacts at their middles.
[power]
# 18 x 4 bumps of seven fingers, written by scripts/bump_sources.py from the top's DEF
sources.VDD = [
  ["M9", 23.380, 39.345],
  ["M9", 26.380, 39.345],
  ["M9", 29.380, 39.345],
  ["M9", 32.380, 39.345],
  ["M9", 35.380, 39.345],
  ["M9", 38.380, 39.345],
  ["M9", 41.380, 39.345],
  ["M9", 23.380, 139.345],
  ["M9", 26.380, 139.345],
  ["M9", 29.380, 139.345],
  ["M9", 32.380, 139.345],
  ["M9", 35.380, 139.345],
  ["M9", 38.380, 139.345],
  ["M9", 41.380, 139.345],
  ["M9", 73.380, 89.345],
  ["M9", 76.380, 89.345],
  ["M9", 79.380, 89.345],
  ["M9", 82.380, 89.345],
  ["M9", 85.380, 89.345],
  ["M9", 88.380, 89.345],
  ["M9", 91.380, 89.345],
  ["M9", 73.380, 189.345],
  ["M9", 76.380, 189.345],
  ["M9", 79.380, 189.345],
  ["M9", 82.380, 189.345],
  ["M9", 85.380, 189.345],
  ["M9", 88.380, 189.345],
  ["M9", 91.380, 189.345],
  ["M9", 123.380, 39.345],
  ["M9", 126.380, 39.345],
  ["M9", 129.380, 39.345],
  ["M9", 132.380, 39.345],
  ["M9", 135.380, 39.345],
  ["M9", 138.380, 39.345],
  ["M9", 141.380, 39.345],
  ["M9", 123.380, 139.345],
  ["M9", 126.380, 139.345],
  ["M9", 129.380, 139.345],
  ["M9", 132.380, 139.345],
  ["M9", 135.380, 139.345],
  ["M9", 138.380, 139.345],
  ["M9", 141.380, 139.345],
  ["M9", 173.380, 89.345],
  ["M9", 176.380, 89.345],
  ["M9", 179.380, 89.345],
  ["M9", 182.380, 89.345],
  ["M9", 185.380, 89.345],
  ["M9", 188.380, 89.345],
  ["M9", 191.380, 89.345],
  ["M9", 173.380, 189.345],
  ["M9", 176.380, 189.345],
  ["M9", 179.380, 189.345],
  ["M9", 182.380, 189.345],
  ["M9", 185.380, 189.345],
  ["M9", 188.380, 189.345],
  ["M9", 191.380, 189.345],
  ["M9", 223.380, 39.345],
  ["M9", 226.380, 39.345],
  ["M9", 229.380, 39.345],
  ["M9", 232.380, 39.345],
  ["M9", 235.380, 39.345],
  ["M9", 238.380, 39.345],
  ["M9", 241.380, 39.345],
  ["M9", 223.380, 139.345],
  ["M9", 226.380, 139.345],
  ["M9", 229.380, 139.345],
  ["M9", 232.380, 139.345],
  ["M9", 235.380, 139.345],
  ["M9", 238.380, 139.345],
  ["M9", 241.380, 139.345],
  ["M9", 273.380, 89.345],
  ["M9", 276.380, 89.345],
  ["M9", 279.380, 89.345],
  ["M9", 282.380, 89.345],
  ["M9", 285.380, 89.345],
  ["M9", 288.380, 89.345],
  ["M9", 291.380, 89.345],
  ["M9", 273.380, 189.345],
  ["M9", 276.380, 189.345],
  ["M9", 279.380, 189.345],
  ["M9", 282.380, 189.345],
  ["M9", 285.380, 189.345],
  ["M9", 288.380, 189.345],
  ["M9", 291.380, 189.345],
  ["M9", 323.380, 39.345],
  ["M9", 326.380, 39.345],
  ["M9", 329.380, 39.345],
  ["M9", 332.380, 39.345],
  ["M9", 335.380, 39.345],
  ["M9", 338.380, 39.345],
  ["M9", 341.380, 39.345],
  ["M9", 323.380, 139.345],
  ["M9", 326.380, 139.345],
  ["M9", 329.380, 139.345],
  ["M9", 332.380, 139.345],
  ["M9", 335.380, 139.345],
  ["M9", 338.380, 139.345],
  ["M9", 341.380, 139.345],
  ["M9", 373.380, 89.345],
  ["M9", 376.380, 89.345],
  ["M9", 379.380, 89.345],
  ["M9", 382.380, 89.345],
  ["M9", 385.380, 89.345],
  ["M9", 388.380, 89.345],
  ["M9", 391.380, 89.345],
  ["M9", 373.380, 189.345],
  ["M9", 376.380, 189.345],
  ["M9", 379.380, 189.345],
  ["M9", 382.380, 189.345],
  ["M9", 385.380, 189.345],
  ["M9", 388.380, 189.345],
  ["M9", 391.380, 189.345],
  ["M9", 423.380, 39.345],
  ["M9", 426.380, 39.345],
  ["M9", 429.380, 39.345],
  ["M9", 432.380, 39.345],
  ["M9", 435.380, 39.345],
  ["M9", 438.380, 39.345],
  ["M9", 441.380, 39.345],
  ["M9", 423.380, 139.345],
  ["M9", 426.380, 139.345],
  ["M9", 429.380, 139.345],
  ["M9", 432.380, 139.345],
  ["M9", 435.380, 139.345],
  ["M9", 438.380, 139.345],
  ["M9", 441.380, 139.345],
  ["M9", 473.380, 89.345],
  ["M9", 476.380, 89.345],
  ["M9", 479.380, 89.345],
  ["M9", 482.380, 89.345],
  ["M9", 485.380, 89.345],
  ["M9", 488.380, 89.345],
  ["M9", 491.380, 89.345],
  ["M9", 473.380, 189.345],
  ["M9", 476.380, 189.345],
  ["M9", 479.380, 189.345],
  ["M9", 482.380, 189.345],
  ["M9", 485.380, 189.345],
  ["M9", 488.380, 189.345],
  ["M9", 491.380, 189.345],
  ["M9", 523.380, 39.345],
  ["M9", 526.380, 39.345],
  ["M9", 529.380, 39.345],
  ["M9", 532.380, 39.345],
  ["M9", 535.380, 39.345],
  ["M9", 538.380, 39.345],
  ["M9", 541.380, 39.345],
  ["M9", 523.380, 139.345],
  ["M9", 526.380, 139.345],
  ["M9", 529.380, 139.345],
  ["M9", 532.380, 139.345],
  ["M9", 535.380, 139.345],
  ["M9", 538.380, 139.345],
  ["M9", 541.380, 139.345],
  ["M9", 573.380, 89.345],
  ["M9", 576.380, 89.345],
  ["M9", 579.380, 89.345],
  ["M9", 582.380, 89.345],
  ["M9", 585.380, 89.345],
  ["M9", 588.380, 89.345],
  ["M9", 591.380, 89.345],
  ["M9", 573.380, 189.345],
  ["M9", 576.380, 189.345],
  ["M9", 579.380, 189.345],
  ["M9", 582.380, 189.345],
  ["M9", 585.380, 189.345],
  ["M9", 588.380, 189.345],
  ["M9", 591.380, 189.345],
  ["M9", 623.380, 39.345],
  ["M9", 626.380, 39.345],
  ["M9", 629.380, 39.345],
  ["M9", 632.380, 39.345],
  ["M9", 635.380, 39.345],
  ["M9", 638.380, 39.345],
  ["M9", 641.380, 39.345],
  ["M9", 623.380, 139.345],
  ["M9", 626.380, 139.345],
  ["M9", 629.380, 139.345],
  ["M9", 632.380, 139.345],
  ["M9", 635.380, 139.345],
  ["M9", 638.380, 139.345],
  ["M9", 641.380, 139.345],
  ["M9", 673.380, 89.345],
  ["M9", 676.380, 89.345],
  ["M9", 679.380, 89.345],
  ["M9", 682.380, 89.345],
  ["M9", 685.380, 89.345],
  ["M9", 688.380, 89.345],
  ["M9", 691.380, 89.345],
  ["M9", 673.380, 189.345],
  ["M9", 676.380, 189.345],
  ["M9", 679.380, 189.345],
  ["M9", 682.380, 189.345],
  ["M9", 685.380, 189.345],
  ["M9", 688.380, 189.345],
  ["M9", 691.380, 189.345],
  ["M9", 723.380, 39.345],
  ["M9", 726.380, 39.345],
  ["M9", 729.380, 39.345],
  ["M9", 732.380, 39.345],
  ["M9", 735.380, 39.345],
  ["M9", 738.380, 39.345],
  ["M9", 741.380, 39.345],
  ["M9", 723.380, 139.345],
  ["M9", 726.380, 139.345],
  ["M9", 729.380, 139.345],
  ["M9", 732.380, 139.345],
  ["M9", 735.380, 139.345],
  ["M9", 738.380, 139.345],
  ["M9", 741.380, 139.345],
  ["M9", 773.380, 89.345],
  ["M9", 776.380, 89.345],
  ["M9", 779.380, 89.345],
  ["M9", 782.380, 89.345],
  ["M9", 785.380, 89.345],
  ["M9", 788.380, 89.345],
  ["M9", 791.380, 89.345],
  ["M9", 773.380, 189.345],
  ["M9", 776.380, 189.345],
  ["M9", 779.380, 189.345],
  ["M9", 782.380, 189.345],
  ["M9", 785.380, 189.345],
  ["M9", 788.380, 189.345],
  ["M9", 791.380, 189.345],
  ["M9", 823.380, 39.345],
  ["M9", 826.380, 39.345],
  ["M9", 829.380, 39.345],
  ["M9", 832.380, 39.345],
  ["M9", 835.380, 39.345],
  ["M9", 838.380, 39.345],
  ["M9", 841.380, 39.345],
  ["M9", 823.380, 139.345],
  ["M9", 826.380, 139.345],
  ["M9", 829.380, 139.345],
  ["M9", 832.380, 139.345],
  ["M9", 835.380, 139.345],
  ["M9", 838.380, 139.345],
  ["M9", 841.380, 139.345],
  ["M9", 873.380, 89.345],
  ["M9", 876.380, 89.345],
  ["M9", 879.380, 89.345],
  ["M9", 882.380, 89.345],
  ["M9", 885.380, 89.345],
  ["M9", 888.380, 89.345],
  ["M9", 891.380, 89.345],
  ["M9", 873.380, 189.345],
  ["M9", 876.380, 189.345],
  ["M9", 879.380, 189.345],
  ["M9", 882.380, 189.345],
  ["M9", 885.380, 189.345],
  ["M9", 888.380, 189.345],
  ["M9", 891.380, 189.345],
]
sources.VSS = [
  ["M9", 23.380, 89.345],
  ["M9", 26.380, 89.345],
  ["M9", 29.380, 89.345],
  ["M9", 32.380, 89.345],
  ["M9", 35.380, 89.345],
  ["M9", 38.380, 89.345],
  ["M9", 41.380, 89.345],
  ["M9", 23.380, 189.345],
  ["M9", 26.380, 189.345],
  ["M9", 29.380, 189.345],
  ["M9", 32.380, 189.345],
  ["M9", 35.380, 189.345],
  ["M9", 38.380, 189.345],
  ["M9", 41.380, 189.345],
  ["M9", 73.380, 39.345],
  ["M9", 76.380, 39.345],
  ["M9", 79.380, 39.345],
  ["M9", 82.380, 39.345],
  ["M9", 85.380, 39.345],
  ["M9", 88.380, 39.345],
  ["M9", 91.380, 39.345],
  ["M9", 73.380, 139.345],
  ["M9", 76.380, 139.345],
  ["M9", 79.380, 139.345],
  ["M9", 82.380, 139.345],
  ["M9", 85.380, 139.345],
  ["M9", 88.380, 139.345],
  ["M9", 91.380, 139.345],
  ["M9", 123.380, 89.345],
  ["M9", 126.380, 89.345],
  ["M9", 129.380, 89.345],
  ["M9", 132.380, 89.345],
  ["M9", 135.380, 89.345],
  ["M9", 138.380, 89.345],
  ["M9", 141.380, 89.345],
  ["M9", 123.380, 189.345],
  ["M9", 126.380, 189.345],
  ["M9", 129.380, 189.345],
  ["M9", 132.380, 189.345],
  ["M9", 135.380, 189.345],
  ["M9", 138.380, 189.345],
  ["M9", 141.380, 189.345],
  ["M9", 173.380, 39.345],
  ["M9", 176.380, 39.345],
  ["M9", 179.380, 39.345],
  ["M9", 182.380, 39.345],
  ["M9", 185.380, 39.345],
  ["M9", 188.380, 39.345],
  ["M9", 191.380, 39.345],
  ["M9", 173.380, 139.345],
  ["M9", 176.380, 139.345],
  ["M9", 179.380, 139.345],
  ["M9", 182.380, 139.345],
  ["M9", 185.380, 139.345],
  ["M9", 188.380, 139.345],
  ["M9", 191.380, 139.345],
  ["M9", 223.380, 89.345],
  ["M9", 226.380, 89.345],
  ["M9", 229.380, 89.345],
  ["M9", 232.380, 89.345],
  ["M9", 235.380, 89.345],
  ["M9", 238.380, 89.345],
  ["M9", 241.380, 89.345],
  ["M9", 223.380, 189.345],
  ["M9", 226.380, 189.345],
  ["M9", 229.380, 189.345],
  ["M9", 232.380, 189.345],
  ["M9", 235.380, 189.345],
  ["M9", 238.380, 189.345],
  ["M9", 241.380, 189.345],
  ["M9", 273.380, 39.345],
  ["M9", 276.380, 39.345],
  ["M9", 279.380, 39.345],
  ["M9", 282.380, 39.345],
  ["M9", 285.380, 39.345],
  ["M9", 288.380, 39.345],
  ["M9", 291.380, 39.345],
  ["M9", 273.380, 139.345],
  ["M9", 276.380, 139.345],
  ["M9", 279.380, 139.345],
  ["M9", 282.380, 139.345],
  ["M9", 285.380, 139.345],
  ["M9", 288.380, 139.345],
  ["M9", 291.380, 139.345],
  ["M9", 323.380, 89.345],
  ["M9", 326.380, 89.345],
  ["M9", 329.380, 89.345],
  ["M9", 332.380, 89.345],
  ["M9", 335.380, 89.345],
  ["M9", 338.380, 89.345],
  ["M9", 341.380, 89.345],
  ["M9", 323.380, 189.345],
  ["M9", 326.380, 189.345],
  ["M9", 329.380, 189.345],
  ["M9", 332.380, 189.345],
  ["M9", 335.380, 189.345],
  ["M9", 338.380, 189.345],
  ["M9", 341.380, 189.345],
  ["M9", 373.380, 39.345],
  ["M9", 376.380, 39.345],
  ["M9", 379.380, 39.345],
  ["M9", 382.380, 39.345],
  ["M9", 385.380, 39.345],
  ["M9", 388.380, 39.345],
  ["M9", 391.380, 39.345],
  ["M9", 373.380, 139.345],
  ["M9", 376.380, 139.345],
  ["M9", 379.380, 139.345],
  ["M9", 382.380, 139.345],
  ["M9", 385.380, 139.345],
  ["M9", 388.380, 139.345],
  ["M9", 391.380, 139.345],
  ["M9", 423.380, 89.345],
  ["M9", 426.380, 89.345],
  ["M9", 429.380, 89.345],
  ["M9", 432.380, 89.345],
  ["M9", 435.380, 89.345],
  ["M9", 438.380, 89.345],
  ["M9", 441.380, 89.345],
  ["M9", 423.380, 189.345],
  ["M9", 426.380, 189.345],
  ["M9", 429.380, 189.345],
  ["M9", 432.380, 189.345],
  ["M9", 435.380, 189.345],
  ["M9", 438.380, 189.345],
  ["M9", 441.380, 189.345],
  ["M9", 473.380, 39.345],
  ["M9", 476.380, 39.345],
  ["M9", 479.380, 39.345],
  ["M9", 482.380, 39.345],
  ["M9", 485.380, 39.345],
  ["M9", 488.380, 39.345],
  ["M9", 491.380, 39.345],
  ["M9", 473.380, 139.345],
  ["M9", 476.380, 139.345],
  ["M9", 479.380, 139.345],
  ["M9", 482.380, 139.345],
  ["M9", 485.380, 139.345],
  ["M9", 488.380, 139.345],
  ["M9", 491.380, 139.345],
  ["M9", 523.380, 89.345],
  ["M9", 526.380, 89.345],
  ["M9", 529.380, 89.345],
  ["M9", 532.380, 89.345],
  ["M9", 535.380, 89.345],
  ["M9", 538.380, 89.345],
  ["M9", 541.380, 89.345],
  ["M9", 523.380, 189.345],
  ["M9", 526.380, 189.345],
  ["M9", 529.380, 189.345],
  ["M9", 532.380, 189.345],
  ["M9", 535.380, 189.345],
  ["M9", 538.380, 189.345],
  ["M9", 541.380, 189.345],
  ["M9", 573.380, 39.345],
  ["M9", 576.380, 39.345],
  ["M9", 579.380, 39.345],
  ["M9", 582.380, 39.345],
  ["M9", 585.380, 39.345],
  ["M9", 588.380, 39.345],
  ["M9", 591.380, 39.345],
  ["M9", 573.380, 139.345],
  ["M9", 576.380, 139.345],
  ["M9", 579.380, 139.345],
  ["M9", 582.380, 139.345],
  ["M9", 585.380, 139.345],
  ["M9", 588.380, 139.345],
  ["M9", 591.380, 139.345],
  ["M9", 623.380, 89.345],
  ["M9", 626.380, 89.345],
  ["M9", 629.380, 89.345],
  ["M9", 632.380, 89.345],
  ["M9", 635.380, 89.345],
  ["M9", 638.380, 89.345],
  ["M9", 641.380, 89.345],
  ["M9", 623.380, 189.345],
  ["M9", 626.380, 189.345],
  ["M9", 629.380, 189.345],
  ["M9", 632.380, 189.345],
  ["M9", 635.380, 189.345],
  ["M9", 638.380, 189.345],
  ["M9", 641.380, 189.345],
  ["M9", 673.380, 39.345],
  ["M9", 676.380, 39.345],
  ["M9", 679.380, 39.345],
  ["M9", 682.380, 39.345],
  ["M9", 685.380, 39.345],
  ["M9", 688.380, 39.345],
  ["M9", 691.380, 39.345],
  ["M9", 673.380, 139.345],
  ["M9", 676.380, 139.345],
  ["M9", 679.380, 139.345],
  ["M9", 682.380, 139.345],
  ["M9", 685.380, 139.345],
  ["M9", 688.380, 139.345],
  ["M9", 691.380, 139.345],
  ["M9", 723.380, 89.345],
  ["M9", 726.380, 89.345],
  ["M9", 729.380, 89.345],
  ["M9", 732.380, 89.345],
  ["M9", 735.380, 89.345],
  ["M9", 738.380, 89.345],
  ["M9", 741.380, 89.345],
  ["M9", 723.380, 189.345],
  ["M9", 726.380, 189.345],
  ["M9", 729.380, 189.345],
  ["M9", 732.380, 189.345],
  ["M9", 735.380, 189.345],
  ["M9", 738.380, 189.345],
  ["M9", 741.380, 189.345],
  ["M9", 773.380, 39.345],
  ["M9", 776.380, 39.345],
  ["M9", 779.380, 39.345],
  ["M9", 782.380, 39.345],
  ["M9", 785.380, 39.345],
  ["M9", 788.380, 39.345],
  ["M9", 791.380, 39.345],
  ["M9", 773.380, 139.345],
  ["M9", 776.380, 139.345],
  ["M9", 779.380, 139.345],
  ["M9", 782.380, 139.345],
  ["M9", 785.380, 139.345],
  ["M9", 788.380, 139.345],
  ["M9", 791.380, 139.345],
  ["M9", 823.380, 89.345],
  ["M9", 826.380, 89.345],
  ["M9", 829.380, 89.345],
  ["M9", 832.380, 89.345],
  ["M9", 835.380, 89.345],
  ["M9", 838.380, 89.345],
  ["M9", 841.380, 89.345],
  ["M9", 823.380, 189.345],
  ["M9", 826.380, 189.345],
  ["M9", 829.380, 189.345],
  ["M9", 832.380, 189.345],
  ["M9", 835.380, 189.345],
  ["M9", 838.380, 189.345],
  ["M9", 841.380, 189.345],
  ["M9", 873.380, 39.345],
  ["M9", 876.380, 39.345],
  ["M9", 879.380, 39.345],
  ["M9", 882.380, 39.345],
  ["M9", 885.380, 39.345],
  ["M9", 888.380, 39.345],
  ["M9", 891.380, 39.345],
  ["M9", 873.380, 139.345],
  ["M9", 876.380, 139.345],
  ["M9", 879.380, 139.345],
  ["M9", 882.380, 139.345],
  ["M9", 885.380, 139.345],
  ["M9", 888.380, 139.345],
  ["M9", 891.380, 139.345],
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
