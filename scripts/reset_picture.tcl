# ============================================================================
# reset_picture.tcl  PNG of the reset branches over the top's layout
# ============================================================================

# Any error would leave the viewer waiting for input, so the whole script is
# caught and the session ends without writing the PNG.
if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Background
# ============================================================================

foreach {control value} {
  Nets/*                   false
  Instances/StdCells/*     false
  Instances/Physical/*     false
  Blockages/*              false
  Misc/Instances/*         false
  Shape\ Types/Pin\ Names  false
  Misc/Scale\ bar          false
  Misc/Regions             false
} {
  gui::set_display_controls $control visible $value
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] color #50505060
  }
}

# ============================================================================
# Reset branches
# ============================================================================

# Found by query: the repeaters' and the synchronizer buffer's nets
# (reset_*), the net that rst_n's input buffer drives, and the three gates,
# which drive their outputs' port buffers.
proc port_buffer {block port} {
  [lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

set count [dict create branch 0 source 0 cell 0]
foreach net [$block getNets] {
  if {[string match reset_* [$net getName]]} {
    gui::highlight_net [$net getName] 0
    dict incr count branch
  }
}
gui::highlight_net [[input_net [port_buffer $block rst_n] Y] getName] 2
dict incr count source
set marked {}
foreach inst [$block getInsts] {
  if {[string match reset_* [$inst getName]]} { lappend marked $inst }
}
foreach port {in_ready out_valid pready} {
  lappend marked [net_driver [input_net [port_buffer $block $port] A]]
}
foreach inst $marked {
  gui::highlight_inst [$inst getName] 4
  dict incr count cell
}
dict for {kind number} $count {
  puts "reset picture: $number $kind"
  if {$number == 0} { error "no reset objects of kind $kind" }
}

# ============================================================================
# Labels
# ============================================================================

set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin 24.0

foreach inst $marked {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y "+" center red 9
}
# The west pins stand a few um apart, so their labels are spread.
set west_row 0
foreach port {rst_n pready presetn in_ready out_valid} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < 1.0} {
    gui::add_label $x $y $port "top center" white 11
  } elseif {$y > $die_y1 - 1.0} {
    gui::add_label $x $y $port "bottom center" white 11
  } else {
    gui::add_label [expr {$x - 2}] [expr {$y + 16 - 14 * $west_row}] $port "right center" white 11
    incr west_row
  }
}

set x [expr {$die_x0 + 2}]
foreach {colour text} {
  green  "reset branches and the synchronizer's buffer"
  cyan   "rst_n after its input buffer"
  red    "+ repeaters, buffers and gates"
} {
  gui::add_label $x [expr {$die_y0 - 10}] $text "top left" $colour 12
  set x [expr {$x + 260}]
}

# ============================================================================
# Image
# ============================================================================

save_image -width $::env(PICTURE_WIDTH) -area [list [expr {$die_x0 - 40}] [expr {$die_y0 - $margin}] $die_x1 [expr {$die_y1 + 8}]] \
  $::env(PICTURE)

} message]} {
  puts stderr "reset picture: $message"
  exit 1
}
exit
