# ------------------------------------------------------------------------------
# fill.tcl   Decap and filler cells in every flavour
# ------------------------------------------------------------------------------

# Rows take the implant of their cells, so each threshold flavour needs its
# own fillers beside it.
proc fill_rows {} {
  global vt_flavours
  set masters {}
  foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $masters
}
