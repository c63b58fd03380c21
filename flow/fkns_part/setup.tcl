# ------------------------------------------------------------------------------
# setup.tcl   Partition views, corners and stage files
# ------------------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/lib/stages.tcl

set block     fkns_part
set build_dir $::env(BUILD_DIR)
set macros    {fakeram_256x128}
set corners   [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]

set_thread_count $::env(THREADS)

read_kit_liberty $corners $macros

# The cells that synthesis leaves out, with scan flops and clock gates, which
# only the scan swap and the RTL place. Hold buffers stay free for repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use {HB*}
