# ------------------------------------------------------------------------------
# kit.tcl   ASAP7 views and corners for both levels
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours  {R L SL}

# ==============================================================================
# Physical views
# ==============================================================================

proc read_kit_lef {macros} {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# ==============================================================================
# Timing views
# ==============================================================================

# The SRAMs' Liberty is in ns and pF. It is read after the cells so that the
# session keeps ps and fF, the units of the constraints.
proc read_kit_liberty {corners macros {blocks {}}} {
  global platform_dir vt_flavours
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $vt_flavours {
      set vt ${flavour}VT
      foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          AO_${vt}_${corner}_nldm_211120.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
    foreach {block views} $blocks {
      read_liberty -corner $corner [format $views $corner]
    }
  }
}

proc read_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
