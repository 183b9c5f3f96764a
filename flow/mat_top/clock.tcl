# Clock measurements of the top

# Rising clock arrival at a pin at one corner, midway between its early and late arrival, in ps
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin for corner $corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Late rising slew at a pin at one corner
proc clock_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at $pin for corner $corner: $text"
  }
  return $late
}

# Mean rising clock arrival over a list of pins at one corner
proc mean_arrival {pins corner} {
  if {[llength $pins] == 0} {
    error "no pins to average"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Shortest or longest path (kind min or max) of a hardened block's own tree for the rising edge,
# from its Liberty view, in the file's time unit
proc clock_tree_path {liberty pin kind} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$liberty has no pin $pin"
  }
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "$liberty gives no ${kind}_clock_tree_path for $pin"
  }
  return $value
}

# Insertion of a hardened block's own tree, midway between its shortest and longest path
proc block_insertion {liberty pin} {
  return [expr {([clock_tree_path $liberty $pin min] + [clock_tree_path $liberty $pin max]) / 2}]
}

# Late rising clock arrival at a pin at one corner
proc clock_late_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin for corner $corner: $text"
  }
  return $late
}

# Give the H-tree nets the parasitics of their laid routes, which the placement
# estimate does not know: a pi model at the driver and an Elmore delay to each load. Call it
# after every estimate_parasitics, which replaces them.
proc htree_parasitics {} {
  global htree_wire_resistance htree_wire_capacitance htree_segment
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net htree_route]
    if {$property eq "NULL"} {
      continue
    }

    # Break every wire at the points where another part of the route meets it
    set wires {}
    set points {}
    foreach element [$property getValue] {
      if {[lindex $element 0] eq "wire"} {
        lassign $element - layer x1 y1 x2 y2
      } else {
        lassign $element - - layer x1 y1 x2 y2
      }
      lappend wires [list $layer $x1 $y1 $x2 $y2]
      lappend points [list $x1 $y1] [list $x2 $y2]
    }
    set pieces {}
    foreach wire $wires {
      lassign $wire layer x1 y1 x2 y2
      set cuts [list 0.0 1.0]
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length < 1e-6} {
        continue
      }
      foreach point $points {
        lassign $point x y
        if {$x1 == $x2 && abs($x - $x1) < 1e-6 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
          lappend cuts [expr {($y - $y1) / ($y2 - $y1)}]
        } elseif {$y1 == $y2 && abs($y - $y1) < 1e-6 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
          lappend cuts [expr {($x - $x1) / ($x2 - $x1)}]
        }
      }
      set steps [expr {int(ceil($length / $htree_segment))}]
      for {set step 1} {$step < $steps} {incr step} {
        lappend cuts [expr {double($step) / $steps}]
      }
      set cuts [lsort -real -unique $cuts]
      for {set index 1} {$index < [llength $cuts]} {incr index} {
        set from [lindex $cuts [expr {$index - 1}]]
        set to [lindex $cuts $index]
        lappend pieces [list $layer \
          [expr {$x1 + ($x2 - $x1) * $from}] [expr {$y1 + ($y2 - $y1) * $from}] \
          [expr {$x1 + ($x2 - $x1) * $to}] [expr {$y1 + ($y2 - $y1) * $to}]]
      }
    }

    # Nodes at the piece ends, each piece adding its resistance between them and half of its
    # capacitance to each end
    set adjacent {}
    set node_cap {}
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      set a [format "%.3f %.3f" $x1 $y1]
      set b [format "%.3f %.3f" $x2 $y2]
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set resistance [expr {[dict get $htree_wire_resistance $layer] * $length}]
      set capacitance [expr {[dict get $htree_wire_capacitance $layer] * $length}]
      dict lappend adjacent $a [list $b $resistance]
      dict lappend adjacent $b [list $a $resistance]
      dict set node_cap $a [expr {([dict exists $node_cap $a] ? [dict get $node_cap $a] : 0.0) + $capacitance / 2}]
      dict set node_cap $b [expr {([dict exists $node_cap $b] ? [dict get $node_cap $b] : 0.0) + $capacitance / 2}]
    }
    set wire_cap $node_cap

    # Put the driver and every load on its nearest node, loads with their pin capacitance
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [to_um [$box xCenter]]
      set y [to_um [$box yCenter]]
      set best {}
      foreach node [dict keys $adjacent] {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $node $distance]
        }
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [list $name [lindex $best 0]]
      } else {
        set pin_cap [get_property [[sta::find_pin $name] liberty_port] capacitance]
        dict set node_cap [lindex $best 0] [expr {[dict get $node_cap [lindex $best 0]] + $pin_cap}]
        lappend loads [list $name [lindex $best 0]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set x [to_um [$box xCenter]]
        set y [to_um [$box yCenter]]
        set best {}
        foreach node [dict keys $adjacent] {
          set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $node $distance]
          }
        }
        set driver [list [$bterm getName] [lindex $best 0]]
      }
    }
    if {$driver eq ""} {
      error "H-tree net [$net getName] has no driver"
    }

    # Walk the tree from the driver: parents, then downstream capacitance, Elmore delays and the
    # second moments that fix the pi model
    set root [lindex $driver 1]
    set order [list $root]
    set parent [dict create $root {}]
    set resistance_to_parent [dict create $root 0.0]
    for {set index 0} {$index < [llength $order]} {incr index} {
      set node [lindex $order $index]
      foreach edge [dict get $adjacent $node] {
        lassign $edge next resistance
        if {![dict exists $parent $next]} {
          dict set parent $next $node
          dict set resistance_to_parent $next $resistance
          lappend order $next
        }
      }
    }
    set downstream $node_cap
    foreach node [lreverse $order] {
      set up [dict get $parent $node]
      if {$up ne ""} {
        dict set downstream $up [expr {[dict get $downstream $up] + [dict get $downstream $node]}]
      }
    }
    set elmore [dict create $root 0.0]
    foreach node [lrange $order 1 end] {
      dict set elmore $node [expr {[dict get $elmore [dict get $parent $node]] + \
        [dict get $resistance_to_parent $node] * [dict get $downstream $node]}]
    }
    set weighted [dict map {node cap} $wire_cap {expr {$cap * [dict get $elmore $node]}}]
    foreach node [lreverse $order] {
      set up [dict get $parent $node]
      if {$up ne ""} {
        dict set weighted $up [expr {[dict get $weighted $up] + [dict get $weighted $node]}]
      }
    }
    set second [dict create $root 0.0]
    foreach node [lrange $order 1 end] {
      dict set second $node [expr {[dict get $second [dict get $parent $node]] + \
        [dict get $resistance_to_parent $node] * [dict get $weighted $node]}]
    }
    set y1 0.0
    set y2 0.0
    set y3 0.0
    dict for {node cap} $wire_cap {
      set y1 [expr {$y1 + $cap}]
      set y2 [expr {$y2 - $cap * [dict get $elmore $node]}]
      set y3 [expr {$y3 + $cap * [dict get $second $node]}]
    }
    set far [expr {$y2 * $y2 / $y3}]
    set near [expr {max($y1 - $far, 1e-3)}]
    set pi_resistance [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
    foreach scene [sta::scenes] {
      sta::set_cmd_scene $scene
      sta::set_pi_model [lindex $driver 0] $near $pi_resistance $far
      foreach load $loads {
        sta::set_elmore [lindex $driver 0] [lindex $load 0] [expr {max([dict get $elmore [lindex $load 1]], 1e-3)}]
      }
    }
  }
}

# Estimate every net from placement, and the H-tree from its laid route
proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
  htree_parasitics
}

# Give each register whose clock pin lies farther than a reach from its net's driver a chain of
# repeaters, spaced along the path from the driver, the last beside the register. Buffers of the
# trees and macros are not sinks here, so that the trees' own hauls keep their spacing. Nets of the H-tree and other
# nets that may not be touched are left alone. Returns the number of sinks so served.
proc buffer_far_clock_sinks {block reach spacing cell} {
  set served 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] \
        && [odb::dbStringProperty_find $net htree_route] eq "NULL"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set x0 [to_um [$box xCenter]]
    set y0 [to_um [$box yCenter]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set box [$iterm getBBox]
      set x1 [to_um [$box xCenter]]
      set y1 [to_um [$box yCenter]]
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $reach} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set hops [expr {int(ceil($distance / $spacing))}]
      for {set hop 1} {$hop <= $hops} {incr hop} {
        # Along the x leg first, then the y leg
        set along [expr {$distance * $hop / $hops}]
        set dx [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
          set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
        }
        set name clock_reach_[incr ::clock_reach_count]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
        [$iterm getNet] setSigType CLOCK
      }
      incr served
    }
  }
  return $served
}

# Leaves of an ungated tree: each net under the root net, through buffers only, that drives a
# register, with its driver's place in um
proc ungated_leaves {block root_name} {
  set leaves {}
  set frontier [list [$block findNet $root_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set flops 0
      set driver ""
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[$master isSequential] && ![$master isBlock]} {
          incr flops
        }
      }
      if {$flops > 0 && $driver ne ""} {
        set box [$driver getBBox]
        lappend leaves [list $net [to_um [$box xCenter]] [to_um [$box yCenter]]]
      }
    }
    set frontier $next
  }
  return $leaves
}

# Move each register of the leaves that lies farther than the reach from its leaf's driver to the
# nearest leaf whose driver lies within the reach, so that it needs no repeaters. Returns the
# number of registers moved.
proc rehang_far_sinks {leaves reach} {
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net x0 y0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set x [to_um [$box xCenter]]
      set y [to_um [$box yCenter]]
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        continue
      }
      set best {}
      foreach other $leaves {
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list [lindex $other 0] $distance]
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
      }
    }
  }
  return $moved
}

# Gcell that holds a point, as its lower left and upper right corners in database units
proc gcell_span {grid_x grid_y x y} {
  set ix [lsearch -integer -sorted -bisect $grid_x [to_dbu $x]]
  set iy [lsearch -integer -sorted -bisect $grid_y [to_dbu $y]]
  set die [[ord::get_db_block] getDieArea]
  set x1 [expr {$ix + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$ix + 1}]] : [$die xMax]}]
  set y1 [expr {$iy + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$iy + 1}]] : [$die yMax]}]
  return [list [lindex $grid_x $ix] [lindex $grid_y $iy] $x1 $y1]
}

# Guide box over the gcells from one point to another
proc guide_box {grid_x grid_y x1 y1 x2 y2} {
  lassign [gcell_span $grid_x $grid_y [expr {min($x1, $x2)}] [expr {min($y1, $y2)}]] left bottom
  lassign [gcell_span $grid_x $grid_y [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] - - right top
  set box [odb::Rect]
  $box init $left $bottom $right $top
  return $box
}

# Replace the global router's guides of the H-tree nets by the routes that the H-tree script laid
# down, so that the detailed router keeps the tree on its own layers. Returns the number of nets.
proc htree_guides {block} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tree_nets 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net htree_route]
    if {$property eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach element [$property getValue] {
      lassign $element kind
      if {$kind eq "wire"} {
        lassign $element - layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [guide_box $grid_x $grid_y $x1 $y1 $x2 $y2] 0
      } else {
        lassign $element - low high x1 y1 x2 y2
        set levels {}
        for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
          lappend levels $level
        }
        foreach level $levels {
          set layer [$tech findRoutingLayer $level]
          set via_level [expr {$level < [lindex $levels end] ? $level + 1 : $level - 1}]
          set via_layer [expr {[llength $levels] > 1 ? [$tech findRoutingLayer $via_level] : $layer}]
          odb::dbGuide_create $net $layer $via_layer [guide_box $grid_x $grid_y $x1 $y1 $x2 $y2] 0
        }
      }
    }
    incr tree_nets
  }
  if {$tree_nets == 0} {
    error "no H-tree routes found in the database"
  }
  return $tree_nets
}
