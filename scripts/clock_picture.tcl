# ============================================================================
# clock_picture.tcl    PNG of a level's clock distribution
# ============================================================================

# Any error would leave the viewer waiting for input, so the whole script is
# caught and the session ends without writing the PNG.
if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(PICTURE_LEVEL)
if {$level ni {fkns fkns_part}} { error "unknown level $level" }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "fkns"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Background
# ============================================================================

# Macros as outlines, no cells, signal and supply nets hidden
foreach {control value} {
  Nets/*                   false
  Nets/Clock               true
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

# Every layer in one dim grey, which leaves the local trees faint
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] color #50505080
  }
}

if {$level eq "fkns"} {

  # ==========================================================================
  # Top: designed nets and cells
  # ==========================================================================

  # Highlight groups and their colours in the viewer. A later group is drawn
  # over an earlier one.
  set groups {
    trunk  0 green   "trunk"
    riser  2 cyan    "risers"
    stage  3 magenta "group stages"
    cell   4 red     "designed cells"
  }

  proc net_kind {name} {
    switch -glob -- $name {
      clk - clock_root_net - clock_repeat_*_net -
      clock_branch_*_net - clock_pin_*_net  { return trunk }
      clock_riser_*_net - clock_west_feed_net { return riser }
      clock_stage_*_net - clock_later_*_net { return stage }
    }
    return ""
  }

  set count [dict create trunk 0 riser 0 stage 0 cell 0]
  foreach net [$block getNets] {
    set kind [net_kind [$net getName]]
    if {$kind eq ""} continue
    gui::highlight_net [$net getName] [lindex $groups [expr {[lsearch $groups $kind] + 1}]]
    dict incr count $kind
  }

  set designed {clock_root clock_repeat_* clock_branch_* clock_pin_* clock_riser_* clock_west_feed clock_stage_* clock_later_*}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $designed {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name 4
        dict incr count cell
        break
      }
    }
  }

  # A build without the designed distribution must not give a picture
  dict for {kind number} $count {
    puts "clock picture: $number $kind"
    if {$number == 0} { error "no designed clock objects of kind $kind" }
  }

  # ==========================================================================
  # Labels
  # ==========================================================================

  proc centre {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  set die     [$block getDieArea]
  set die_x0  [expr {[$die xMin] / double($dbu)}]
  set die_y0  [expr {[$die yMin] / double($dbu)}]
  set die_x1  [expr {[$die xMax] / double($dbu)}]
  set die_y1  [expr {[$die yMax] / double($dbu)}]
  set margin  32.0

  # Cell names in rows under the die, the trunk's nearest
  proc label {name row text colour} {
    global die_y0
    lassign [centre $name] x y
    gui::add_label $x [expr {$die_y0 - 2 - 7 * $row}] $text "top center" $colour 11
  }

  label clock_root     0 "root"            green
  label clock_branch_0 0 "branch 0"        green
  label clock_branch_1 0 "branch 1"        green
  label clock_pin_0    0 "pin 0"           green
  label clock_pin_1    0 "repeat 0, pin 1" green
  label clock_pin_2    0 "repeat 1, pin 2" green
  label clock_pin_3    0 "pin 3"           green
  foreach part {0 1 2} {
    label clock_riser_$part 1 "riser $part" cyan
  }
  label clock_riser_3  1 "riser 3 (load)"  cyan
  label clock_west_feed 2 "west feed"      cyan

  # Markers on the designed cells, which are a few pixels wide at this scale
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $designed {
      if {[string match $pattern $name]} {
        lassign [centre $name] x y
        gui::add_label $x $y "+" center red 7
        break
      }
    }
  }

  # Legend
  set x [expr {$die_x0 + 2}]
  foreach {kind group colour text} $groups {
    gui::add_label $x [expr {$die_y0 - 24}] $text "top left" $colour 12
    set x [expr {$x + 70}]
  }
  gui::add_label $x [expr {$die_y0 - 24}] "local trees" "top left" #A0A0A0 12

}

if {$level eq "fkns_part"} {

  # ==========================================================================
  # Partition: clock nets and the cells that drive them
  # ==========================================================================

  # The tree is found by query, not by name: every net of sig type CLOCK, the
  # cell that drives each, and a cell with more than one signal input among
  # them is a clock gate.
  set drivers {}
  set starts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [$net getName] [$iterm getInst] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set starts [$net getName] $net }
    }
  }
  set tree_cells {}
  set gates {}
  dict for {name inst} $drivers {
    dict set tree_cells [$inst getName] $name
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] > 1} {
      dict set gates [$inst getName] 1
      continue
    }

    # The net from the pin to the root can be a plain signal net, so the
    # walk also starts at any net of another sig type that feeds a buffer
    set feed [[lindex $inputs 0] getNet]
    if {$feed ne "NULL" && [$feed getSigType] ne "CLOCK"} { dict set starts [$feed getName] $feed }
  }
  if {![dict size $starts]} { error "no clock net starts at an input pin or feeds the tree" }

  # From the pin down: a net that reaches a register's clock pin is local,
  # the rest distribute, and every net below a gate is gated
  set local {}
  set distribution {}
  set srams {}
  set queue [lmap net [dict values $starts] { list $net 0 }]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $tree_cells $name]} {
        set below [$block findNet [dict get $tree_cells $name]]
        lappend queue [list $below [expr {$gated || [dict exists $gates $name]}]]
      } elseif {[[$inst getMaster] isBlock]} {
        dict set srams $name $iterm
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      dict set local [$net getName] $gated
    } else {
      dict set distribution [$net getName] $gated
    }
  }

  # Every SRAM must hang from the tree
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $srams [$inst getName]]} {
      error "SRAM [$inst getName] has no pin on a clock net"
    }
  }

  set count [dict create distribution 0 gated 0 local [dict size $local] cells 0 gates [dict size $gates] \
    srams [dict size $srams]]
  dict for {name gated} $distribution {
    gui::highlight_net $name [expr {$gated ? 3 : 0}]
    dict incr count [expr {$gated ? "gated" : "distribution"}]
  }
  dict for {name net} $tree_cells {
    if {[dict exists $gates $name]} {
      gui::highlight_inst $name 1
    } elseif {[dict exists $distribution $net]} {
      gui::highlight_inst $name 4
      dict incr count cells
    }
  }
  foreach kind {distribution cells gates srams} {
    if {[dict get $count $kind] == 0} { error "no clock objects of kind $kind" }
  }
  dict for {kind number} $count {
    puts "clock picture: $number $kind"
  }

  # ==========================================================================
  # Partition: markers and legend
  # ==========================================================================

  set die     [$block getDieArea]
  set die_x0  [expr {[$die xMin] / double($dbu)}]
  set die_y0  [expr {[$die yMin] / double($dbu)}]
  set die_x1  [expr {[$die xMax] / double($dbu)}]
  set die_y1  [expr {[$die yMax] / double($dbu)}]
  set margin  18.0

  proc box_centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  dict for {name net} $tree_cells {
    set colour [expr {[dict exists $gates $name] ? "yellow" : "red"}]
    if {$colour eq "red" && ![dict exists $distribution $net]} continue
    lassign [box_centre [[$block findInst $name] getBBox]] x y
    gui::add_label $x $y [expr {$colour eq "red" ? "+" : "x"}] center $colour 8
  }
  dict for {name iterm} $srams {
    lassign [box_centre [$iterm getBBox]] x y
    gui::add_label $x $y "o" center cyan 10
  }
  foreach net [dict values $starts] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $tree_cells [[$iterm getInst] getName]]} continue
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      gui::add_label $x [expr {$die_y0 - 2}] "root" "top center" red 11
    }
  }

  set legend {
    green   "distribution"
    magenta "gated distribution"
    red     "+ tree cells"
    yellow  "x clock gates"
    cyan    "o SRAM clock pins"
    #A0A0A0 "local trees"
  }
  set column 0
  foreach {colour text} $legend {
    set x [expr {$die_x0 + 2 + ($column % 3) * ($die_x1 - $die_x0) / 3.0}]
    set y [expr {$die_y0 - 8 - 6 * ($column / 3)}]
    gui::add_label $x $y $text "top left" $colour 11
    incr column
  }

}

# ============================================================================
# Image
# ============================================================================

save_image -width $::env(PICTURE_WIDTH) -area [list $die_x0 [expr {$die_y0 - $margin}] $die_x1 $die_y1] \
  $::env(PICTURE)

} message]} {
  puts stderr "clock picture: $message"
  exit 1
}
exit
