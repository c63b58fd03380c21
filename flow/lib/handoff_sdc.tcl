# ------------------------------------------------------------------------------
# handoff_sdc.tcl   Hand-off constraints and timing readback in OpenROAD
# ------------------------------------------------------------------------------

# Both steps run in OpenROAD, sign-off's timer. The constraints of one mode
# and corner are written from the final DEF, as sign-off times it, so that the
# port budgets count from the register that sign-off picks. The readback times
# the written views at one corner in one mode.
#
# The readback no longer runs in the router, whose timer shields part of a
# load behind a resistive wire with next to no capacitance at the driver, as
# at the SRAMs' pins, where OpenROAD's drives all of it. At release 1.3's top
# that read hold at FF 0.57 ps more optimistic than sign-off.
source flow/lib/kit.tcl
source flow/lib/handoff.tcl

set block     $::env(HANDOFF_LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNERS)
set macros    $::env(HANDOFF_MACROS)
set step      [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "constraints"}]

set_thread_count $::env(THREADS)

# Blocks below the level, from the hand-off folders beside this one
set blocks {}
set lefs   {}
foreach name $::env(HANDOFF_BELOW) {
  set folder [file join [file dirname $build_dir] $name]
  lappend blocks $name $folder/${name}_%s.lib
  lappend lefs   $folder/$name.lef
}

read_kit_liberty $corner $macros $blocks
read_kit_lef $macros

switch $step {
  constraints {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
    set ::clock_tree_built 1
    write_mode_sdc $block $::env(HANDOFF_MODE) $corner $::env(SDC) $build_dir/${block}_$corner.spef
  }
  readback {
    read_back_views $block $corner $::env(HANDOFF_MODE) $lefs $::env(HANDOFF_CLOCKS)
  }
  default {
    error "unknown hand-off step $step"
  }
}
