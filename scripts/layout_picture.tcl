# ============================================================================
# layout_picture.tcl    PNG of a placed or routed level
# ============================================================================

# Reads the kit's technology and cell views, the level's DEF and, for the
# top, the partition's abstract; writes env(PICTURE) at env(PICTURE_WIDTH).
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the supply straps hidden
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
exit
