# ------------------------------------------------------------------------------
# synth.tcl   Synthesis of one level with gatesyn
# ------------------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST [BLACKBOX [BLACKBOX_LIB]]

lassign $argv top out_dir sdc file_list blackbox blackbox_lib

set platform $::env(FLOW_HOME)/platforms/asap7
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ==============================================================================
# Libraries
# ==============================================================================

# Three threshold flavours at the slow corner. The SRAMs' Liberty is in ns and
# pF, so it is read last and the cells' ps and fF set the units.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$blackbox_lib ne "" && [file exists $blackbox_lib]} {
  read_liberty $blackbox_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}

# ==============================================================================
# Cells
# ==============================================================================

# Weak drives are left out to ease routing, as in the kit's own flow. Scan
# flops are swapped in during layout, so only flops with a scan twin may be
# used: DFFHQx4, DFFLQx4 and the set-reset flop have none, and neither do the
# latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# SLVT costs leakage, so it is priced up to keep its share of the cells low.
set_layout_estimate -figures {leak_price 0.3}

set_thread_count $threads

# Logic is optimised across module borders, and cells are then grouped by
# module, so that the flat netlist names each cell by its unit.
set_keep_hierarchy -all -across

# ==============================================================================
# Registers
# ==============================================================================

# Registers keep their names, polarity and count, so that equivalence and the
# scan swap in layout find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# ==============================================================================
# Design
# ==============================================================================

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

read_sdc -read_dir /opt/signoff $sdc

# ==============================================================================
# Synthesis and results
# ==============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results                      > $out_dir/synth_results.txt
report_cell_usage                   > $out_dir/synth_cells.txt
report_estimate                     > $out_dir/synth_estimate.txt
write_register_record -flat           $out_dir/synth_registers.tsv
write_netlist -flat -paths            $out_dir/synth.v
