# ------------------------------------------------------------------------------
# stages.tcl   Loading and saving the database between stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before it and the functional
# constraints, and saves its own database with a DEF and a netlist beside it.
proc load_stage {name sdc} {
  global build_dir
  read_db $build_dir/$name.odb
  read_sdc $sdc
  read_kit_parasitics
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog -remove_cells {TAPCELL*} $build_dir/$name.v
}
