# Floorplan and scan targets

source flow/scripts/common.tcl
source flow/scripts/scan.tcl

# Targets of each level, from the specification
set targets(mat_stage) {
  utilization_pct 54.0
  utilization_tolerance 1.0
  outline_um {131.328 248.400}
  aspect_min 1.8
  aspect_max 2.2
  top_layer M5
  supply_layer M5
  min_channel 14.0
  chains {core_clk 8 ring_clk 1}
}

set misses 0

# Print one result and count a miss
proc judge {item ok detail} {
  global misses
  if {$ok} {
    puts "check_floorplan: $item: ok ($detail)"
  } else {
    puts "check_floorplan: $item: MISS ($detail)"
    incr misses
  }
}

proc target {name} {
  global level targets
  return [dict get $targets($level) $name]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Pins of a port as {layer x1 y1 x2 y2} in um
proc port_shapes {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [concat [[$box getTechLayer] getName] [box_um $box]]
    }
  }
  return $shapes
}

# Die edge that a pin touches, or inside
proc pin_side {block shape} {
  lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
  lassign $shape layer x1 y1 x2 y2
  if {abs($x1 - $dx1) < 1e-3} {return west}
  if {abs($x2 - $dx2) < 1e-3} {return east}
  if {abs($y2 - $dy2) < 1e-3} {return north}
  if {abs($y1 - $dy1) < 1e-3} {return south}
  return inside
}

# Utilization of cells and macros over the core, from the floorplan database
proc check_utilization {block} {
  set value [utilization $block]
  set ok [expr {abs($value - [target utilization_pct]) <= [target utilization_tolerance]}]
  judge utilization $ok [format "%.2f%% at floorplan, target %.1f +/- %.1f" $value [target utilization_pct] [target utilization_tolerance]]
}

proc check_aspect {block} {
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  set aspect [expr {($y2 - $y1) / ($x2 - $x1)}]
  judge aspect [expr {$aspect >= [target aspect_min] && $aspect <= [target aspect_max]}] \
    [format "core %.1f x %.1f um, height over width %.2f" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $aspect]
}

# Keep-out around every macro: no row and no cell within the halo
proc check_keepouts {block halo} {
  set keepouts {}
  set bad {}
  foreach inst [macros $block] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend keepouts [list [$inst getName] [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]
  }
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if {[overlaps [box_um [$row getBBox]] [lindex $keepout 1]]} {
        lappend bad "row [$row getName] enters the keep-out of [lindex $keepout 0]"
      }
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr cells
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend bad "[$inst getName] lies in the keep-out of [lindex $keepout 0]"
      }
    }
  }
  judge keep-outs [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $keepouts] macros with $halo um halos, $cells cells clear"}]
}

# Space beside each macro: none, or at least the minimum channel, to its neighbours and the core edge
proc check_channels {block} {
  set minimum [target min_channel]
  lassign [box_um [$block getCoreArea]] cx1 cy1 cx2 cy2
  set boxes {}
  foreach inst [macros $block] {
    lappend boxes [list [$inst getName] [box_um [$inst getBBox]]]
  }
  set bad {}
  foreach entry $boxes {
    lassign $entry name box
    lassign $box x1 y1 x2 y2
    set gaps [list [expr {$x1 - $cx1}] [expr {$cx2 - $x2}] [expr {$y1 - $cy1}] [expr {$cy2 - $y2}]]
    foreach other $boxes {
      lassign $other other_name other_box
      lassign $other_box ox1 oy1 ox2 oy2
      if {$other_name eq $name} {
        continue
      }
      if {$oy1 < $y2 && $y1 < $oy2} {
        if {$ox1 >= $x2} {lappend gaps [expr {$ox1 - $x2}]}
        if {$ox2 <= $x1} {lappend gaps [expr {$x1 - $ox2}]}
      }
      if {$ox1 < $x2 && $x1 < $ox2} {
        if {$oy1 >= $y2} {lappend gaps [expr {$oy1 - $y2}]}
        if {$oy2 <= $y1} {lappend gaps [expr {$y1 - $oy2}]}
      }
    }
    foreach gap $gaps {
      if {$gap > 0.1 && $gap < $minimum - 1e-3} {
        lappend bad [format "%s has a channel of %.2f um" $name $gap]
      }
    }
  }
  judge channels [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "none narrower than $minimum um beside a macro"}]
}

# Lookup SRAMs in a north and a south row, flush with the core (the south row within one M4 pitch), in pairs facing a shared channel,
# with the read data toward the band; the action SRAM at the east end of the band, pins west
proc check_macro_rows {block lookup_master action_master pair_channel} {
  set min_channel [target min_channel]
  lassign [box_um [$block getCoreArea]] cx1 cy1 cx2 cy2
  set bad {}
  set rows {north {} south {}}
  set band_bottom $cy1
  set band_top $cy2
  foreach inst [macros $block] {
    if {[[$inst getMaster] getName] ne $lookup_master} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    if {abs($y2 - $cy2) < 1e-3} {
      set row north
      set allowed {R0 west MY east}
      set band_top [expr {min($band_top, $y1)}]
    } elseif {$y1 - $cy1 > -1e-3 && $y1 - $cy1 < 0.048 - 1e-3} {
      # The flipped south row stands up to one M4 pitch above the edge, to put its pins on tracks
      set row south
      set allowed {MX west R180 east}
      set band_bottom [expr {max($band_bottom, $y2)}]
    } else {
      lappend bad "[$inst getName] is flush with neither the north nor the south core edge"
      continue
    }
    if {![dict exists $allowed $orient]} {
      lappend bad "[$inst getName] in the $row row is $orient"
      continue
    }
    dict lappend rows $row [list $x1 $x2 [dict get $allowed $orient] [$inst getName]]
  }
  set pairs 0
  dict for {row members} $rows {
    set members [lsort -real -index 0 $members]
    set unpaired 0
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] x1 x2 facing name
      set next [lindex $members [expr {$index + 1}]]
      if {$facing eq "east" && $next ne "" && [lindex $next 2] eq "west" &&
          abs([lindex $next 0] - $x2 - $pair_channel) < 1.0} {
        incr pairs
        incr index
      } else {
        incr unpaired
        set space [expr {$facing eq "east" ? ($next eq "" ? $cx2 : [lindex $next 0]) - $x2 : $x1 - ($index == 0 ? $cx1 : [lindex [lindex $members [expr {$index - 1}]] 1])}]
        if {$space < $min_channel - 1e-3} {
          lappend bad [format "%s faces a channel of %.2f um" $name $space]
        }
      }
    }
    if {$unpaired > 1} {
      lappend bad "$unpaired SRAMs of the $row row face no partner"
    }
  }
  foreach inst [macros $block] {
    if {[[$inst getMaster] getName] ne $action_master} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] ne "R0" || $y1 < $band_bottom || $y2 > $band_top || $x1 < ($cx1 + $cx2) / 2} {
      lappend bad "[$inst getName] is not at the east end of the band with its pins west"
    }
  }
  judge macros [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : [format "%d facing pairs, band %.1f to %.1f um" $pairs $band_bottom $band_top]}]
  return [list $band_bottom $band_top]
}

# Every port matching a pattern on the given side and layer
proc check_pin_side {block patterns side layer} {
  set bad {}
  set count 0
  foreach pattern $patterns {
    set names [port_names $pattern]
    if {[llength $names] == 0} {
      lappend bad "no port matches $pattern"
    }
    foreach name $names {
      incr count
      set shapes [port_shapes $block $name]
      if {[llength $shapes] == 0} {
        lappend bad "$name has no pin"
      }
      foreach shape $shapes {
        if {[pin_side $block $shape] ne $side || [lindex $shape 0] ne $layer} {
          lappend bad "$name is on the [pin_side $block $shape] side on [lindex $shape 0]"
        }
      }
    }
  }
  judge "pins $side [join $patterns]" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$count ports on $layer"}]
}

# The vector enters and leaves within the band at the same heights, in bit order
proc check_vector_pins {block band} {
  lassign $band bottom top
  set bad {}
  set previous -1.0
  set inputs [concat [port_names vec_in_data*] vec_in_valid]
  set outputs [concat [port_names vec_out_data*] vec_out_valid]
  foreach input $inputs output $outputs {
    set in_shape [lindex [port_shapes $block $input] 0]
    set out_shape [lindex [port_shapes $block $output] 0]
    if {$in_shape eq "" || $out_shape eq ""} {
      lappend bad "$input or $output has no pin"
      continue
    }
    set y_in [expr {([lindex $in_shape 2] + [lindex $in_shape 4]) / 2}]
    set y_out [expr {([lindex $out_shape 2] + [lindex $out_shape 4]) / 2}]
    if {abs($y_in - $y_out) > 1e-3} {
      lappend bad "$input and $output are at different heights"
    }
    if {$y_in <= $previous} {
      lappend bad "$input is out of bit order"
    }
    if {$y_in < $bottom || $y_in > $top} {
      lappend bad "$input lies outside the band"
    }
    set previous $y_in
  }
  judge "vector pins" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $inputs] bits at matching heights within the band"}]
}

# The clock tap lies inside the die near the centre of the band
proc check_clock_tap {block port layer band} {
  lassign $band bottom top
  lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
  set shapes [port_shapes $block $port]
  set ok [expr {[llength $shapes] == 1}]
  if {$ok} {
    lassign [lindex $shapes 0] pin_layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set ok [expr {$pin_layer eq $layer && [pin_side $block [lindex $shapes 0]] eq "inside" &&
                  abs($x - ($dx1 + $dx2) / 2) < 5.0 && abs($y - ($bottom + $top) / 2) < 5.0}]
    set detail [format "%s at %.2f %.2f on %s" $port $x $y $pin_layer]
  } else {
    set detail "$port has [llength $shapes] pins"
  }
  judge "clock tap" $ok $detail
}

# Follow a net through buffers and inverters to the next scan input or the chain's output port
proc next_on_chain {net out_port} {
  set front [list $net]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          lappend found port
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return $found
}

# Trace every chain from its scan input to its scan output, and hold the counts and clocks
proc check_chains {block plan} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend flops $inst
    }
  }
  set domains {}
  foreach flop $flops {
    dict set domains [$flop getName] [clock_root $flop]
  }
  set bad {}
  set on_chain {}
  set index 0
  dict for {clock count} $plan {
    for {set chain 0} {$chain < $count} {incr chain} {
      set in_term [$block findBTerm "scan_in\[$index\]"]
      set out_port "scan_out\[$index\]"
      if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend bad "scan_in\[$index\] drives nothing"
        incr index
        continue
      }
      set net [$in_term getNet]
      set length 0
      set last ""
      while 1 {
        set next [next_on_chain $net $out_port]
        if {[llength $next] != 1} {
          lappend bad "chain $index branches or breaks after $length flops"
          break
        }
        if {$next eq "port"} {
          break
        }
        if {[dict exists $on_chain [$next getName]]} {
          lappend bad "chain $index loops at [$next getName]"
          break
        }
        dict set on_chain [$next getName] $index
        if {[dict get $domains [$next getName]] ne $clock} {
          lappend bad "chain $index on $clock holds [$next getName] of [dict get $domains [$next getName]]"
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
      }
      if {$last ne "" && [synchronizer_first_stage $last $domains]} {
        lappend bad "chain $index ends on the synchronizer first stage [$last getName]"
      }
      puts "check_floorplan: chain $index on $clock holds $length flops"
      incr index
    }
  }
  foreach flop $flops {
    if {![string match SDF* [[$flop getMaster] getName]]} {
      lappend bad "[$flop getName] is no scan flop"
    } elseif {![dict exists $on_chain [$flop getName]]} {
      lappend bad "[$flop getName] is on no chain"
    }
  }
  judge "scan chains" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$index chains hold all [llength $flops] flops"}]
}

# Routing layers up to the top layer, and supply pins on the supply layer only
proc check_layers {block flow_top_layer} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer [target top_layer]] getRoutingLevel]
  set bad {}
  if {$flow_top_layer ne [target top_layer]} {
    lappend bad "the flow routes up to $flow_top_layer"
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne [target supply_layer]} {
          lappend bad "supply pin [$bterm getName] on [$layer getName]"
        }
        if {[$layer getRoutingLevel] > $top} {
          lappend bad "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          lappend bad "[$net getName] has a strap on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top} {
          lappend bad "[$net getName] is routed on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
  judge "routing layers" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "pins and wires up to [target top_layer], supply pins on [target supply_layer]"}]
}

# Partition targets
proc check_mat_stage {floorplan placed} {
  global die_width die_height top_layer macro_halo lookup_master action_master pair_channel core_chains ring_chains
  lassign [target outline_um] outline_width outline_height
  set die [$floorplan getDieArea]
  judge "flow settings" [expr {abs($die_width - $outline_width) < 1e-6 && abs($die_height - $outline_height) < 1e-6 &&
      abs([to_um [$die dx]] - $outline_width) < 1e-6 && abs([to_um [$die dy]] - $outline_height) < 1e-6 &&
      [dict get [target chains] core_clk] == $core_chains && [dict get [target chains] ring_clk] == $ring_chains}] \
    [format "outline %.3f x %.3f um, die %.3f x %.3f um, chains %d and %d" $die_width $die_height \
      [to_um [$die dx]] [to_um [$die dy]] $core_chains $ring_chains]
  check_utilization $floorplan
  check_aspect $placed
  check_keepouts $placed $macro_halo
  check_channels $placed
  set band [check_macro_rows $placed $lookup_master $action_master $pair_channel]
  check_vector_pins $placed $band
  check_pin_side $placed {vec_in_* ring_in_*} west M4
  check_pin_side $placed {vec_out_* ring_out_*} east M4
  check_pin_side $placed {match_* core_rst_n ring_rst_n ring_clk stage_id*} north M3
  check_pin_side $placed {scan_*} south M3
  check_clock_tap $placed core_clk M5 $band
  check_chains $placed [target chains]
  check_layers $placed $top_layer
}

# Read the level's settings and both databases
set level $::env(CHECK_LEVEL)
if {![info exists targets($level)]} {
  error "no targets for $level"
}
source flow/$level/config.tcl
foreach file [list $::env(FLOORPLAN_ODB) $::env(PLACED_ODB)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
if {[$floorplan_db getChip] eq "NULL"} {
  error "$::env(FLOORPLAN_ODB) holds no design"
}
read_db $::env(PLACED_ODB)
puts "check_floorplan: $level, floorplan $::env(FLOORPLAN_ODB), placed $::env(PLACED_ODB)"

check_$level [[$floorplan_db getChip] getBlock] [ord::get_db_block]

if {$misses > 0} {
  puts "check_floorplan: $misses targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
