# ------------------------------------------------------------------------------
# reports.tcl   Timing and area reports of a stage
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, and the figures that the
# run table takes.
proc write_timing_reports {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $report
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
  report_design_area >> $report

  set db_block  [ord::get_db_block]
  set dbu       [$db_block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set metrics [open $build_dir/reports/$stage.metrics w]
  puts $metrics "stage $stage"
  puts $metrics [format "setup_wns_ns %.4f" [expr {min(0.0, [worst_slack -max -corner SS]) / 1000.0}]]
  puts $metrics [format "setup_tns_ns %.4f" [expr {[total_negative_slack -max -corner SS] / 1000.0}]]
  puts $metrics [format "hold_wns_ns %.4f"  [expr {min(0.0, [worst_slack -min -corner FF]) / 1000.0}]]
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  close $metrics
}
