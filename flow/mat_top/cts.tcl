# mat_top clock trees and timing repair

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# Read the top with its H-tree and the partition's views at both corners
asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/4_1_htree.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
asap7_set_routing $top_layer
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance [lindex $register_clock_wire_rc 0] -capacitance [lindex $register_clock_wire_rc 1]

# Find the partitions, the edges of the columns and the feed of the top's own registers
set stages [lsort -dictionary [macro_names $partition]]
set west_edge [to_um [[[$block findInst [lindex $stages 0]] getBBox] xMin]]
set east_edge [to_um [[[$block findInst [lindex $stages end]] getBBox] xMax]]
set strip_bottom [to_um [[[$block findInst [lindex $stages 0]] getBBox] yMax]]
set feed [$block findInst clock_register_feed]
set root [$block findInst htree_root]
if {$feed eq "NULL" || $root eq "NULL"} {
  error "the H-tree's root and register feed are missing"
}
set register_net [[$feed findITerm Y] getNet]
set root_x [to_um [[[$root findITerm Y] getBBox] xCenter]]

# Sort the registers' clock pins by place: the west column holds the ingress registers, the east
# column the egress registers, and the strip the rest. The register files' clock pins are taken
# off until the register tree stands, so that the tree builder does not put them on a macro tree
# of their own.
set groups {ingress {} egress {} strip {}}
set regfile_pins {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend regfile_pins $iterm
    $iterm disconnect
    continue
  }
  set x [to_um [lindex [$inst getLocation] 0]]
  set group [expr {$x < $west_edge ? "ingress" : ($x > $east_edge ? "egress" : "strip")}]
  dict lappend groups $group $iterm
}
puts "Clock sinks: [join [lmap {group pins} $groups {format "%s %d" $group [llength $pins]}] ", "], register files [llength $regfile_pins]"

# Place a clock buffer with its centre at a point, mirrored if asked, and return it
proc place_buffer {name master_name x y mirrored} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set core_bottom [to_um [[$block getCoreArea] yMin]]
  set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set row_y [expr {$y - fmod($y - $core_bottom, $row_height)}]
  set orient R0
  foreach row [$block getRows] {
    if {abs([to_um [[$row getBBox] yMin]] - $row_y) < 1e-3} {
      set orient [$row getOrient]
      set site [to_um [[$row getSite] getWidth]]
    }
  }
  if {$mirrored} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $buffer setOrient $orient
  $buffer setLocation [to_dbu [expr {$site * round(($x - [to_um [$master getWidth]] / 2) / $site)}]] [to_dbu $row_y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Feed the two columns from buffers at their heads, placed mirror-wise about the root so that
# both branches are equally long, with repeaters along the strip. The strip's own registers are
# fed from a buffer beside the root.
set column_y [expr {$strip_bottom + $register_feed_height}]
set west_x [expr {$west_edge / 2}]
set feed_points [dict create \
  ingress [list $west_x 1] \
  egress [list [expr {2 * $root_x - $west_x}] 0] \
  strip [list [expr {$root_x + 4 * [to_um [[$root getMaster] getWidth]]}] 0]]
set clock_nets {}
set group_feeds {}
dict for {group pins} $groups {
  lassign [dict get $feed_points $group] x mirrored
  set input $register_net
  set hops [expr {int(abs($x - $root_x) / $register_haul_spacing)}]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set hop_x [expr {$root_x + ($x - $root_x) * $hop / ($hops + 1)}]
    set repeater [place_buffer clock_${group}_repeater$hop $register_feed_cell $hop_x $column_y $mirrored]
    set net [odb::dbNet_create $block core_clk_${group}_haul$hop]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    set input $net
  }
  set buffer [place_buffer clock_${group}_feed $register_feed_cell $x $column_y $mirrored]
  set net [odb::dbNet_create $block core_clk_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets [$net getName]
  dict set group_feeds $group $buffer
}

# Clock gates: the tree builder needs each gated net named to build a tree under it
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
puts "Clock trees on: [join $clock_nets {, }]"

# Build the trees under the feeds, the clock gates and the ring clock port. The H-tree above them
# stays as it is, since only these nets are named.
detailed_placement
estimate_clock_parasitics
clock_tree_synthesis -clk_nets $clock_nets -buf_list $register_clock_cells -root_buf [lindex $register_clock_cells 0] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Buffer the long leaf wires that the clustering leaves, such as the ring clock's wires to the
# reset registers beside each partition, whose clock slew was 233 ps in the routed top: each sink
# farther than the limit from its driver gets a chain of repeaters along the way. The H-tree nets
# are kept as laid, and repair_clock_nets stops at them (RSZ-3006).
# Registers of the strip's tree first move to the nearest leaf within the reach, if there is one:
# in top-route-6 the core reset synchronizer got two repeaters and was clocked at 696.6 ps at SS,
# 145 ps after the mean and over the specification's 600 ps of insertion.
set rehung [rehang_far_sinks [ungated_leaves $block core_clk_strip] $clock_sink_reach]
puts "Clock: $rehung registers of the strip moved to a nearer leaf"
estimate_clock_parasitics
set far_sinks [buffer_far_clock_sinks $block $clock_sink_reach $clock_repeater_spacing $clock_repeater_cell]
puts "Clock: $far_sinks sinks beyond $clock_sink_reach um from their drivers given repeaters"
detailed_placement
estimate_clock_parasitics

# Hang each register file's clock pins on the strip tree's leaf buffer nearest to them
set leaves {}
set frontier [list [$block findNet core_clk_strip]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr flops
      }
    }
    if {$flops > 0} {
      set box [$driver getBBox]
      lappend leaves [list $net [to_um [$box xCenter]] [to_um [$box yCenter]]]
    }
  }
  set frontier $next
}
foreach iterm $regfile_pins {
  set box [$iterm getBBox]
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - [to_um [$box xCenter]]) + abs([lindex $leaf 2] - [to_um [$box yCenter]])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  $iterm connect [lindex $best 0]
  puts [format "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $best 0] getName], %.1f um from its driver" [lindex $best 1]]
}

# Give each register file clock pin a buffer of its own beside it. A clock pin of the register file
# loads 25 fF, as much as fifty registers, and the leaves that carried them showed a clock slew of
# 102.7 ps at TT against 60 ps (top-route-6).
estimate_clock_parasitics
set regfile_buffers 0
set regfile_raised 0
foreach iterm $regfile_pins {
  set box [$iterm getBBox]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set name clock_regfile_[incr regfile_buffers]
  insert_buffer -buffer_cell $regfile_clock_cell -load_pins [list $pin] \
    -location [list [to_um [$box xCenter]] [to_um [$box yCenter]]] -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  # Feed the buffer from the leaf's own input, one level up the tree, so that it stands in for the
  # leaf driver rather than adding its delay after it. Behind the leaf, the register file clock pins
  # came 681.1 ps after the root at SS, against the 600 ps insertion limit (top-route-7).
  set input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  set leaf_driver [[$input getNet] getFirstOutput]
  if {$leaf_driver ne "NULL"} {
    set leaf_input [[$leaf_driver getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
      set parent [$leaf_input getNet]
      $input disconnect
      $input connect $parent
      incr regfile_raised
    }
  }
}
puts "Clock: $regfile_buffers register file clock pins on buffers of their own, $regfile_raised of them fed one level up"
detailed_placement
estimate_clock_parasitics

# Balance each group of registers to the partitions' registers: the tap arrival plus the
# partition's own insertion. The two columns always get the same delay, so that they stay
# symmetric.
set taps [lmap name $stages {format %s/core_clk $name}]
set insertion [block_insertion $abstract_dir/${partition}_ss.lib core_clk]
set target [expr {[mean_arrival $taps ss] + $insertion}]
puts [format "Clock: partition registers at %.1f ps at SS (taps %.1f, insertion %.1f)" $target [mean_arrival $taps ss] $insertion]

# Registers of a group: every flop clock pin reached from the group's net
proc group_registers {group} {
  set net [get_nets core_clk_$group]
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          lappend found [get_full_name $pin]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Average over at most a few hundred registers of each group, spread evenly, to keep each step short
set registers {}
foreach group {ingress egress strip} {
  set pins [group_registers $group]
  set step [expr {max(1, [llength $pins] / $clock_sample_size)}]
  dict set registers $group [lmap index [lsearch -all $pins *] {expr {$index % $step == 0 ? [lindex $pins $index] : [continue]}}]
}
set padding {ingress 0 egress 0 strip 0}
foreach pair {{ingress egress} {strip}} {
  for {set step 0} {$step < $max_clock_padding} {incr step} {
    set arrivals [lmap group $pair {mean_arrival [dict get $registers $group] ss}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "Clock: %s at %s ps, target %.1f ps" [join $pair " and "] [join [lmap value $arrivals {format %.1f $value}] " and "] $target]
    if {$latest >= $target - $clock_padding_tolerance} {
      break
    }
    foreach group $pair {
      set buffer [dict get $group_feeds $group]
      set net [[$buffer findITerm Y] getNet]
      set location [lmap value [$buffer getLocation] {to_um $value}]
      dict incr padding $group
      insert_buffer -net [$net getName] -buffer_cell $clock_padding_cell -location $location \
        -buffer_name clock_${group}_delay[dict get $padding $group] -net_name core_clk_${group}_delay[dict get $padding $group]
    }
    estimate_clock_parasitics
  }
}
puts "Clock: delay buffers $padding"
detailed_placement
estimate_clock_parasitics

# Bring each leaf of the two columns to its column's mean. The tree builder hangs an odd register,
# such as a valid bit's, on a leaf of its own with fewer levels: ingress_valid was clocked 125 ps
# before the mean of the port registers at SS, and hdr_out_valid as early (top-route-6). A leaf
# whose registers come more than the tolerance early gets delay buffers after its driver, one at a
# time, until it comes within the tolerance.
set leaf_delays 0
foreach group {ingress egress} {
  set pins [group_registers $group]
  set leaves [dict create]
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin ss]
    set sum [expr {$sum + $arrival}]
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set mean [expr {$sum / [llength $pins]}]
  dict for {leaf leaf_pins} $leaves {
    for {set step 0} {$step < $max_clock_padding} {incr step} {
      set early [expr {$mean - [mean_arrival $leaf_pins ss]}]
      if {$early <= $leaf_skew_tolerance} {
        break
      }
      set net [get_nets -of_objects [get_pins [lindex $leaf_pins 0]]]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set location [lmap value [$inst getLocation] {to_um $value}]
      incr leaf_delays
      insert_buffer -net [get_full_name $net] -buffer_cell $clock_padding_cell -location $location \
        -buffer_name clock_leaf_delay$leaf_delays -net_name core_clk_leaf_delay$leaf_delays
      estimate_clock_parasitics
    }
    if {$step > 0} {
      puts [format "Clock: %s leaf %s of %d registers, %.1f ps from the mean of %.1f ps after %d delay buffers" \
        $group $leaf [llength $leaf_pins] [expr {[mean_arrival $leaf_pins ss] - $mean}] $mean $step]
    }
  }
}
puts "Clock: $leaf_delays delay buffers on early leaves of the columns"
detailed_placement
estimate_clock_parasitics

# Time the ports from the registers' mean arrival now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_clock_parasitics

# Report the tree before repair
set channel [open $reports/4_cts_clock.rpt w]
foreach corner {ss ff} {
  set line [format "%s: taps %s ps" $corner [join [lmap pin $taps {format %.1f [clock_arrival $pin $corner]}] " "]]
  foreach group {ingress egress strip} {
    append line [format ", %s %.1f ps" $group [mean_arrival [dict get $registers $group] $corner]]
  }
  puts "Clock: $line"
  puts $channel $line
}
puts $channel "delay buffers $padding"
close $channel
report_timing_summary $reports/4_1_cts.rpt "clock tree"

# Keep the resizer off the nets from one partition to the next: they cross the channels as straight
# wires, and the partitions' port budgets cover their timing at both ends. The nets between a
# partition and the top's own cells are repaired like any other, since the specification's timing
# budgets leave the hold delay on the nets into the partitions to the top.
set between_partitions 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set partition_pins 0
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      incr partition_pins
    }
  }
  if {$partition_pins == [llength $iterms]} {
    $net setDoNotTouch 1
    incr between_partitions
  }
}
puts "Repair: $between_partitions nets from partition to partition left as they are"

# Carry the scan enable to the partitions east of the die's middle through the north strip. Rows
# stand only in the columns and the strip, so along the south edge the resizer found no site for a
# repeater between the columns and left a 560 um hop with a 1.415 ns slew (top-route-6). A chain of
# buffers, the last in the east column, runs from the port's corner up the west column, along the
# strip and down the east column, a buffer every hop, and the resizer leaves it as it is.
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set south_y [expr {[to_um [[$block getCoreArea] yMin]] + 1.0}]
set west_x [expr {$west_edge / 2}]
set east_x [expr {($east_edge + $die_width) / 2}]
set far_pins {}
foreach stage $stages {
  set iterm [[$block findInst $stage] findITerm scan_en]
  if {[to_um [[$iterm getBBox] xCenter]] > $die_width / 2} {
    lappend far_pins $iterm
  }
}
set corners [list [list $east_x $south_y] [list $east_x $column_y] [list $west_x $column_y] [list $west_x $south_y]]
set points {}
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set hops [expr {max(1, int(ceil($length / $scan_enable_hop)))}]
  for {set hop 0} {$hop < $hops} {incr hop} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $hop / $hops}] [expr {$y0 + ($y1 - $y0) * $hop / $hops}]]
  }
}

# Take out the buffers that the placement stage's repair put on the enable's nets after the port's
# own input buffer, and hang every load on that buffer's net again: the resizer repairs the rest
# afresh once the far pins have their chain.
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set sinks {}
set doomed {}
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend doomed $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}
foreach inst $doomed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set removed [llength $doomed]

# Build the chain from the far pins back to the enable's net
set previous ""
set chain_nets {}
foreach point $points {
  set name scan_enable_feed[expr {[llength $chain_nets] + 1}]
  set buffer [place_buffer $name $scan_enable_cell {*}$point 0]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  if {$previous eq ""} {
    foreach iterm $far_pins {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    [$previous findITerm A] connect $net
  }
  lappend chain_nets $net
  set previous $buffer
}
[$previous findITerm A] connect $root_net
foreach net $chain_nets {
  $net setDoNotTouch 1
}
puts "Scan enable: [llength $far_pins] partition pins fed through [llength $chain_nets] buffers by way of the strip; $removed buffers of the placement stage taken out"
detailed_placement
estimate_clock_parasitics

# Repair slew, capacitance and fanout, now also on the nets at the partitions' pins, with the scan
# enable free: under its case analysis the resizer skips the enable's net, whose wire to the
# partitions then kept a 1.65 ns slew (top-route-5)
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_clock_parasitics

# Repair setup, then hold at both corners. The scan enable is left free, so that the shift paths
# get their hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -verbose

# Let hold repair use the kit's delay cells, which the platform's list of unused cells bars with
# every other xp67 cell. Each gives several buffers' delay in little more area, and the port
# paths need about 40 ps each at FF for the derate on their long unshared clock paths.
unset_dont_use [get_lib_cells */HB*]

# A hold repair that reaches its buffer limit stops with an error. Keep what it inserted and
# go on, so that the remaining misses show in the reports.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent -verbose} message]} {
  puts "Repair: hold repair stopped early: $message"
}
set_dont_use [get_lib_cells */HB*]
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_clock_parasitics
check_supplies
check_constraints

# Report timing at both corners, the area and the cells
report_timing_summary $reports/4_cts.rpt "clock tree, repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/4_cts_hold.rpt
report_worst_slack -min -digits 1
report_cells $block $reports/4_cts_cells.rpt

# Report the hold cells' share of the cell area
source flow/scripts/hold_cells.tcl
set share [hold_cell_share $block]
set cell_area [dict get $share cells]
lassign [dict get $share all] hold_count hold_area
set line [format "hold buffers %d, %.1f um2, %.1f%% of %.1f um2 of cells" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts "Repair: $line"
set channel [open $reports/4_cts_clock.rpt a]
puts $channel $line
close $channel
report_utilization $block

write_db $build_dir/4_cts.odb
