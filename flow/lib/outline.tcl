# ------------------------------------------------------------------------------
# outline.tcl   Sizes that both levels share
# ------------------------------------------------------------------------------

# Placement grid of the kit
set site_width  0.054
set row_height  0.27

# Partition
set start_utilization 0.53
set sram_channel      12.0

# Top level
set outline_ratio     4.0
set strip_height      14.04
set west_column_width 90.0
set partition_channel 8.1

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Partition width at which four partitions, their channels, the west column
# and the two strips give the top its 4:1 outline, for a partition core area.
proc partition_width {area} {
  global outline_ratio strip_height west_column_width partition_channel
  set fixed_width  [expr {$west_column_width + 5 * $partition_channel}]
  set fixed_height [expr {2 * $strip_height}]
  # ratio * (area / w + fixed_height) = fixed_width + 4 w
  set a 4.0
  set b [expr {$fixed_width - $outline_ratio * $fixed_height}]
  set c [expr {-$outline_ratio * $area}]
  expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}
}
