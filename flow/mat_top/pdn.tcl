# mat_top power grid

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)

asap7_read_views ss
read_lef $abstract_dir/$partition.lef
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Give the M7 of each stack's V7 array the kit's enclosure at its end cuts. The kit's via rule
# M8_M7 gives M7 no enclosure, so the array's M7 ends flush with its first and last cut, which the
# deck's V7.M7.EN.1 (11 nm on two opposite sides) flags once the V6 cuts below stand as single vias
# with pads of their own (458 markers in top-route-12). Each array gets an M7 shape of its own M7
# width over its M8's full length, which leaves 15 to 18 nm beyond the end cuts. Returns the number
# of shapes added.
proc enclose_v7_ends {block min_enclosure} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set added 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set patches {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set lower {}
        set upper {}
        set cuts {}
        foreach via_box [[$box getBlockVia] getBoxes] {
          switch [[$via_box getTechLayer] getName] {
            M7 { set lower $via_box }
            M8 { set upper $via_box }
            V7 { lappend cuts [$via_box yMin] [$via_box yMax] }
          }
        }
        if {$lower eq {} || $upper eq {} || [llength $cuts] < 4} {
          continue
        }
        if {[tcl::mathfunc::min {*}$cuts] - [$upper yMin] < $min_enclosure
            || [$upper yMax] - [tcl::mathfunc::max {*}$cuts] < $min_enclosure} {
          error "V7 array [[$box getBlockVia] getName]: its M8 ends less than $min_enclosure dbu beyond its cuts"
        }
        lassign [$box getViaXY] x y
        lappend patches [list [expr {$x + [$lower xMin]}] [expr {$y + [$upper yMin]}] \
          [expr {$x + [$lower xMax]}] [expr {$y + [$upper yMax]}]]
      }
      foreach patch $patches {
        odb::dbSBox_create $swire $m7 {*}$patch STRIPE
        incr added
      }
    }
  }
  return $added
}

# Bridge each partition supply pin whose net has no M8 strap over the pin's middle to its net's
# two nearest straps, above and below the middle (config.tcl). The bridge is an M7 rectangle of the
# given width on the pin's free side, away from the pin of the other net beside it, from the lower
# of those straps to the upper. V5 and V6 cuts, as single vias like the stacks' own, join it to the
# pin all along the way between the two straps, and further V7 arrays like the stacks' own join it
# to both straps. The cuts close the gaps between the straps there to M6, so the H-tree's leaves
# take the next gap. Returns the number of bridges.
proc bridge_partition_centres {block master_name width v7_pitch} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set straps {}
  foreach net_name {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend boxes [list [$box yMin] [$box yMax]]
        }
      }
    }
    dict set straps $net_name [lsort -unique $boxes]
  }
  set half_width [to_dbu 0.016]
  set pitch [to_dbu 0.09]
  set margin [to_dbu 0.085]
  set bridges 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "bridges: [$inst getName] is not in R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    set height [[$inst getMaster] getHeight]
    # The full-height pins of each net, as centre x and y
    set pins {}
    foreach net_name {VDD VSS} {
      set centres {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry yMax] - [$geometry yMin] > $height / 2} {
            lappend centres [list [expr {$origin_x + ([$geometry xMin] + [$geometry xMax]) / 2}] \
              [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}]]
          }
        }
      }
      if {[llength $centres] == 0} {
        error "bridges: [$inst getName] has no full-height $net_name pin"
      }
      dict set pins $net_name $centres
    }
    foreach net_name {VDD VSS} other {VSS VDD} {
      set net [$block findNet $net_name]
      foreach centre [dict get $pins $net_name] {
        lassign $centre pin_x pin_y
        # The net's nearest straps below and above the pin's middle; none may cover it
        set below {}
        set above {}
        set covered 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap low high
          if {$low <= $pin_y && $pin_y <= $high} {
            set covered 1
          } elseif {$high < $pin_y && ($below eq {} || $high > [lindex $below 1])} {
            set below $strap
          } elseif {$low > $pin_y && ($above eq {} || $low < [lindex $above 0])} {
            set above $strap
          }
        }
        if {$covered} {
          continue
        }
        if {$below eq {} || $above eq {}} {
          error "bridges: [$inst getName]'s $net_name pin at x [to_um $pin_x] lacks a strap on one side"
        }
        # The pin's stacks in those straps give the vias
        set vias {}
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia]} {
              continue
            }
            lassign [$box getViaXY] x y
            if {$x != $pin_x} {
              continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set cut {}
            foreach via_box [$via getBoxes] {
              if {[[$via_box getTechLayer] getType] eq "CUT"} {
                set cut [[$via_box getTechLayer] getName]
              }
            }
            foreach strap [list $below $above] side {below above} {
              if {[lindex $strap 0] <= $y && $y <= [lindex $strap 1]} {
                dict set vias $side $cut [list $via $y]
              }
            }
          }
        }
        foreach side {below above} {
          foreach cut {V5 V6 V7} {
            if {![dict exists $vias $side $cut]} {
              error "bridges: no $cut in the stack of [$inst getName]'s $net_name pin at x [to_um $pin_x] $side its middle"
            }
          }
        }
        # Away from the other net's nearest pin
        set other_x [lindex [lsort -real -index 0 [lmap pin [dict get $pins $other] {
          list [expr {abs([lindex $pin 0] - $pin_x)}] [lindex $pin 0]
        }]] 0 1]
        set side [expr {$other_x > $pin_x ? -1 : 1}]
        set near_x [expr {$pin_x - $side * $half_width}]
        set far_x [expr {$near_x + $side * [to_dbu $width]}]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m7 [expr {min($near_x, $far_x)}] [lindex $below 0] \
          [expr {max($near_x, $far_x)}] [lindex $above 1] STRIPE
        # V5 and V6 cuts on the stacks' pitch between the two straps
        set v5 [lindex [dict get $vias below V5] 0]
        set v6 [lindex [dict get $vias below V6] 0]
        for {set y [expr {[lindex $above 0] - $margin}]} {$y >= [lindex $below 1] + $margin} {incr y -$pitch} {
          odb::dbSBox_create $swire $v5 $pin_x $y STRIPE
          odb::dbSBox_create $swire $v6 $pin_x $y STRIPE
        }
        # V7 arrays across the bridge under both straps
        foreach strap_side {below above} {
          lassign [dict get $vias $strap_side V7] v7 y
          for {set offset [to_dbu $v7_pitch]} {$offset <= [to_dbu $width] - [to_dbu 0.1]} {incr offset [to_dbu $v7_pitch]} {
            odb::dbSBox_create $swire $v7 [expr {$pin_x + $side * $offset}] $y STRIPE
          }
        }
        incr bridges
      }
    }
  }
  return $bridges
}

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 in the north strip and the columns, stacked up to the M8
# straps. M8 and M9 span the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $local_strap_width -spacing $local_strap_spacing \
  -pitch $local_strap_pitch -offset $local_strap_offset
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $upper_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $upper_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts above M5 apart. pdngen's default arrays put V6 cuts 34 nm apart and V8 cuts closer
# than the kit's deck allows. The V5 and V6 cuts of each stack stand as single vias, each with a pad
# of its own on M6: as one array, their M6 pad took the M8 strap's height of 1.7 um, where the kit
# allows M6 no wider than 0.64 um (2,615 markers of M6.W.2 in top-route-7). pdngen fills each
# single via's M6 pad to 54 nm, so the cuts stand 90 nm apart: at 78 nm the pads stood 24 nm apart
# against the kit's 32 nm (95,050 markers of M6.S.1 in top-route-8). Fewer cuts raise the drop at
# the partitions' and register files' centres (grid-probes), so the pitch is the least that spaces
# the pads.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch -split_cuts $stack_split_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Join the partitions' M5 supply pins to the M8 straps by stacks through M6 and M7
define_pdn_grid -name partitions -macro -cells $partition -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $upper_cut_pitch -split_cuts $stack_split_cuts

# Join the register files' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name regfiles -macro -cells $counter_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
puts "Grid: [enclose_v7_ends $block [to_dbu 0.011]] V7 arrays given M7 enclosure at their end cuts"
puts "Grid: [bridge_partition_centres $block $partition $bridge_width $bridge_v7_pitch] partition pins bridged to their net's strap"

# Check both supplies
check_supplies

report_utilization $block
write_db $build_dir/2_pdn.odb
