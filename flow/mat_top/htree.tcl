# mat_top core clock H-tree

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# Read the placed top with the partition's views at both corners
asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_constraints $::env(SDC_FILE)
asap7_set_routing $top_layer

# Find the partitions from west to east and their clock taps
set stages {}
foreach name [macro_names $partition] {
  set inst [$block findInst $name]
  lappend stages [list $inst [to_um [[$inst getBBox] xMin]]]
}
set stages [lmap entry [lsort -real -index 1 $stages] {lindex $entry 0}]
if {[llength $stages] != 4} {
  error "expected 4 partitions, found [llength $stages]"
}
set taps {}
foreach inst $stages {
  set iterm [$inst findITerm core_clk]
  set box [$iterm getBBox]
  lappend taps [list $iterm [to_um [$box xCenter]] [to_um [$box yCenter]]]
}
set tap_pin [lindex [[[lindex $taps 0 0] getMTerm] getMPins] 0]
set tap_layer [[[lindex [$tap_pin getGeometry] 0] getTechLayer] getName]

# Find the north strip above the partitions
set strip_bottom 0
foreach inst $stages {
  set strip_bottom [expr {max($strip_bottom, [to_um [[$inst getBBox] yMax]])}]
}
set strip_top [to_um [[$block getCoreArea] yMax]]
puts [format "H-tree: north strip %.3f to %.3f um, taps at %s" $strip_bottom $strip_top \
  [join [lmap tap $taps {format "(%.3f %.3f)" [lindex $tap 1] [lindex $tap 2]}]]]

# Collect what the tree's wires must avoid on one layer: the grid's wires and via stacks, and the
# obstructions of the macros, in um with the clearance added
proc layer_obstacles {layer_name} {
  global block htree_clearance
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [expr {[to_um [$box xMin]] - $htree_clearance}] [expr {[to_um [$box yMin]] - $htree_clearance}] \
          [expr {[to_um [$box xMax]] + $htree_clearance}] [expr {[to_um [$box yMax]] + $htree_clearance}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer_name} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $rect
      lappend boxes [list [to_um [$rect xMin]] [to_um [$rect yMin]] [to_um [$rect xMax]] [to_um [$rect yMax]]]
    }
  }
  return $boxes
}

# Nearest track to a wanted position at which a wire along the given span touches no obstacle.
# A horizontal wire searches in y, a vertical one in x.
proc free_track {obstacles horizontal wanted span_low span_high width pitch offset} {
  set near {}
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$horizontal && $x2 > $span_low && $x1 < $span_high} {
      lappend near [list $y1 $y2]
    } elseif {!$horizontal && $y2 > $span_low && $y1 < $span_high} {
      lappend near [list $x1 $x2]
    }
  }
  set start [snap_track $wanted $offset $pitch]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set position [expr {$start + $sign * $step * $pitch}]
      set low [expr {$position - $width / 2}]
      set high [expr {$position + $width / 2}]
      set clear 1
      foreach range $near {
        if {[lindex $range 1] > $low && [lindex $range 0] < $high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $position
      }
    }
  }
  error "no free track near $wanted between $span_low and $span_high"
}

# Track offset and pitch of a layer across its direction
proc track_grid {layer_name} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [to_um $origin] [to_um $step]]
}

# Place a clock buffer in the row that holds a height, its pin centred on x, and fix it there.
# A buffer west of the root is mirrored, so that the tree's pins stand symmetric about the root.
proc place_clock_buffer {name master_name pin x y mirrored} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[to_um [$box yMin]] <= $y && $y < [to_um [$box yMax]] && [to_um [$box xMin]] <= $x && $x < [to_um [$box xMax]]} {
      set row $candidate
      break
    }
  }
  if {$row eq "NULL"} {
    error "no row holds $name at ($x $y)"
  }
  set site [to_um [[$row getSite] getWidth]]
  set pin_box [[$master findMTerm $pin] getBBox]
  set pin_offset [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set width [to_um [$master getWidth]]
  set orient [$row getOrient]
  if {$mirrored} {
    set orient [dict get {R0 MY MX R180} $orient]
    set pin_offset [expr {$width - $pin_offset}]
  }
  set origin_x [expr {[to_um [[$row getBBox] xMin]] + $site * round(($x - $pin_offset - [to_um [[$row getBBox] xMin]]) / $site)}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $origin_x] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Centre of one instance pin in um
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

# Drop points midway between the taps of each pair, and the root midway between the drops
set pairs {}
foreach {west east} {0 1 2 3} {
  lappend pairs [expr {([lindex $taps $west 1] + [lindex $taps $east 1]) / 2}]
}
set root_x [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2}]
foreach x [concat $pairs $root_x] {
  set inside 0
  for {set index 0} {$index < 3} {incr index} {
    set low [to_um [[[lindex $stages $index] getBBox] xMax]]
    set high [to_um [[[lindex $stages [expr {$index + 1}]] getBBox] xMin]]
    if {$x > $low && $x < $high} {
      set inside 1
    }
  }
  if {!$inside} {
    error "H-tree point at x $x um lies over a partition, not in a channel"
  }
}

# Find free tracks for the trunk in the strip and for the leaves beside the taps
lassign [track_grid $htree_trunk_layer] trunk_offset trunk_pitch
lassign [track_grid $htree_drop_layer] drop_offset drop_pitch
set trunk_width [to_um [[$tech findLayer $htree_trunk_layer] getWidth]]
set drop_width [to_um [[$tech findLayer $htree_drop_layer] getWidth]]
set horizontal_obstacles [layer_obstacles $htree_trunk_layer]
set vertical_obstacles [layer_obstacles $htree_drop_layer]
set trunk_y [free_track $horizontal_obstacles 1 [expr {$strip_bottom + $htree_trunk_height}] \
  [expr {[lindex $pairs 0] - 5}] [expr {[lindex $pairs 1] + 5}] $trunk_width $trunk_pitch $trunk_offset]
set tap_y [lindex $taps 0 2]
set leaf_y [free_track $horizontal_obstacles 1 $tap_y [lindex $taps 0 1] [lindex $taps end 1] \
  $trunk_width $trunk_pitch $trunk_offset]
puts [format "H-tree: trunk on %s at y %.3f um, leaves on %s at y %.3f um" $htree_trunk_layer $trunk_y $htree_leaf_layer $leaf_y]

# Each drop takes the free track nearest to its pair's midpoint. With the strip's M5 straps every
# 2.7 um, a via stack stands on the midpoint of the east pair; the leaves' two halves then differ
# by twice the shift, a few tenths of a micron of M6.
set midpoints $pairs
set pairs [lmap x $midpoints {
  free_track $vertical_obstacles 0 $x $leaf_y $trunk_y $drop_width $drop_pitch $drop_offset
}]
foreach x $pairs midpoint $midpoints {
  puts [format "H-tree: drop at x %.3f um, %.3f um from the midpoint of its taps" $x [expr {$x - $midpoint}]]
}

# Place the root below the trunk, a buffer above the first and third channels, and the feed of
# the top's own register tree beside the root
set buffer_y [expr {$trunk_y - 1.0}]
set root [place_clock_buffer htree_root $htree_root_cell Y $root_x $buffer_y 0]
set branches {}
foreach x $pairs side {west east} {
  lappend branches [place_clock_buffer htree_branch_$side $htree_branch_cell Y $x $buffer_y [expr {$side eq "west"}]]
}
set feed_x [expr {$root_x + 2 * [to_um [[$root getMaster] getWidth]]}]
set feed [place_clock_buffer clock_register_feed $htree_branch_cell Y $feed_x $buffer_y 0]

# Wire the tree: port to root, root to the branches and the register feed, each branch to its
# pair of taps. Every other load of the port moves to the register feed.
set port_net [[$block findBTerm core_clk] getNet]
set trunk [odb::dbNet_create $block htree_trunk]
set register_net [odb::dbNet_create $block core_clk_registers]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  if {[lsearch -exact $stages [$iterm getInst]] < 0} {
    $iterm connect $register_net
  }
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
[$feed findITerm A] connect $trunk
[$feed findITerm Y] connect $register_net
set tap_nets {}
foreach branch $branches side {west east} pair {{0 1} {2 3}} {
  set net [odb::dbNet_create $block htree_tap_$side]
  [$branch findITerm A] connect $trunk
  [$branch findITerm Y] connect $net
  foreach index $pair {
    [lindex $taps $index 0] connect $net
  }
  lappend tap_nets $net
}
foreach net [concat $port_net $trunk $register_net $tap_nets] {
  $net setSigType CLOCK
}

# Check that the drops are clear of the grid
foreach x $pairs {
  set free [free_track $vertical_obstacles 0 $x $leaf_y $trunk_y $drop_width $drop_pitch $drop_offset]
  if {abs($free - [snap_track $x $drop_offset $drop_pitch]) > 1e-6} {
    error "the drop at x $x um meets the grid's via stacks"
  }
}
foreach tap $taps {
  set free [free_track $vertical_obstacles 0 [lindex $tap 1] [expr {min($tap_y, $leaf_y)}] [expr {max($tap_y, $leaf_y)}] \
    $drop_width $drop_pitch $drop_offset]
  if {abs($free - [snap_track [lindex $tap 1] $drop_offset $drop_pitch]) > 1e-6} {
    error "the jog to the tap at x [lindex $tap 1] um meets the grid's via stacks"
  }
}

# Record each net's route for the router: wires on one layer, and stacks that join a pin to a
# wire through every layer between them
set pin_layer M1
lassign [pin_centre $root A] root_in_x root_in_y
lassign [pin_centre $root Y] root_out_x root_out_y
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [to_um [$port_box xCenter]]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_layer [[lindex [$port_pin getBoxes] 0] getTechLayer]
set port_route [list \
  [list wire [$port_layer getName] $port_x [to_um [$port_box yMin]] $port_x $trunk_y] \
  [list stack $pin_layer [$port_layer getName] $root_in_x $root_in_y $port_x $trunk_y]]
set trunk_route [list \
  [list stack $pin_layer $htree_trunk_layer $root_out_x $root_out_y $root_out_x $trunk_y] \
  [list wire $htree_trunk_layer [lindex $pairs 0] $trunk_y [lindex $pairs 1] $trunk_y]]
foreach inst [concat $branches $feed] {
  lassign [pin_centre $inst A] x y
  lappend trunk_route [list stack $pin_layer $htree_trunk_layer $x $y $x $trunk_y]
}
set routes [list $port_net $port_route $trunk $trunk_route]
foreach branch $branches net $tap_nets pair {{0 1} {2 3}} {
  lassign [pin_centre $branch Y] x y
  set route [list \
    [list stack $pin_layer $htree_drop_layer $x $y $x $y] \
    [list wire $htree_drop_layer $x $y $x $leaf_y] \
    [list wire $htree_leaf_layer [lindex $taps [lindex $pair 0] 1] $leaf_y [lindex $taps [lindex $pair 1] 1] $leaf_y]]
  foreach index $pair {
    lassign [lrange [lindex $taps $index] 1 2] tap_x tap_y
    lappend route [list wire $htree_drop_layer $tap_x $leaf_y $tap_x $tap_y]
    lappend route [list stack $tap_layer $htree_drop_layer $tap_x $tap_y $tap_x $tap_y]
  }
  lappend routes $net $route
}
foreach {net route} $routes {
  odb::dbStringProperty_create $net htree_route $route
  puts "H-tree: [$net getName] [llength $route] route elements"
}

# Keep the resizer off the tree
foreach net [concat $port_net $trunk $tap_nets] {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [concat $root $branches $feed] {
  set_dont_touch [get_cells [$inst getName]]
}

# Legalize the cells that the tree's buffers displaced
detailed_placement
check_placement -verbose

# Estimate the tap arrivals at both corners, the tree with its own wires
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $register_clock_layer
estimate_clock_parasitics
set channel [open $reports/4_1_htree.rpt w]
foreach corner {ss ff} {
  set arrivals [lmap tap $taps {clock_arrival [[[lindex $tap 0] getInst] getName]/core_clk $corner}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set line [format "%s: tap arrivals %s ps, spread %.1f ps" $corner [join [lmap value $arrivals {format %.1f $value}] " "] $spread]
  puts "H-tree: $line"
  puts $channel $line
}
close $channel

write_db $build_dir/4_1_htree.odb
