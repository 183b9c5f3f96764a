# mat_top placement

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/scripts/scan.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# Read the floorplan, the partition's timing model at SS and the functional constraints
asap7_read_views ss
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
asap7_set_routing $top_layer
set_dont_use $dont_use_cells

# Check the floorplan and the constraints before placing
check_macros $block
check_supplies
check_constraints

# Place for timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_timing_summary $reports/3_1_global_place.rpt "global placement"

# Tie each constant input to its own tie cell beside it
repair_tie_fanout [tie_pin $tie_low]
repair_tie_fanout [tie_pin $tie_high]

# Swap every plain flop for its scan twin. The reset synchronizers' flops have an asynchronous
# reset and no scan twin, so they stay out of the chains.
set flops [swap_scan_flops $block $plain_flop_pattern $scan_cell]
puts "Scan: [llength $flops] flops swapped to $scan_cell"

# Sort the flops by clock and find the synchronizer first stages
set domains {}
foreach flop $flops {
  dict set domains [$flop getName] [clock_root $flop]
}
set first_stages {}
foreach flop $flops {
  if {[synchronizer_first_stage $flop $domains]} {
    dict set first_stages [$flop getName] 1
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages"

# Put the top's own flops at the tail of each chain, between the last stage and the scan output.
# The scan input then drives the first stage as in the RTL, and only the scan outputs are rewired,
# so that the netlist's partition inputs stay those of the RTL.
proc stitch_after_stage {block flops scan_out stage enable_net} {
  set out_term [$block findBTerm $scan_out]
  set stage_term [[$block findInst $stage] findITerm $scan_out]
  if {$out_term eq "NULL" || $stage_term eq "NULL"} {
    error "$scan_out is missing at the top or at $stage"
  }
  set net [$stage_term getNet]
  if {$net ne [$out_term getNet]} {
    error "$stage/$scan_out does not drive $scan_out"
  }
  # The stage's net takes a name of its own, since the port's name goes with the port to the
  # chain's last net; two nets of the port's name would fight in the netlist
  $out_term disconnect
  $net rename "scan_chain_${stage}_[string map {[ _ ] {}} $scan_out]"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable_net
    set net [pin_net $inst QN]
  }
  $out_term connect $net
}

# Distance of a point along the top's own cell area, which runs like a U: up the west column,
# east along the north strip and down the east column
proc distance_along {x y west east strip} {
  if {$x < $west && $y < $strip} {
    return [expr {$y}]
  }
  if {$x > $east && $y < $strip} {
    return [expr {$strip + $east + $strip - $y}]
  }
  return [expr {$strip + $x}]
}

# Order flops into chains that each run out along the U and back, taking every chain's own
# share of flops in turn, so that no chain has a long hop and each starts and ends by the last
# stage's scan pins at the foot of the east column
proc order_chains_along {flops count west east strip} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst [distance_along [to_um $x] [to_um $y] $west $east $strip]]
  }
  set located [lsort -real -decreasing -index 1 $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set out {}
    set back {}
    set turn 0
    for {set index $chain} {$index < [llength $located]} {incr index $count} {
      if {$turn % 2 == 0} {
        lappend out [lindex $located $index 0]
      } else {
        set back [linsert $back 0 [lindex $located $index 0]]
      }
      incr turn
    }
    lappend chains [concat $out $back]
  }
  return $chains
}

# Find the column and strip edges from the partitions
set stage_names [lsort -dictionary [macro_names $partition]]
set first_partition [lindex $stage_names 0]
set last_partition [lindex $stage_names end]
set west_edge [to_um [[[$block findInst $first_partition] getBBox] xMin]]
set east_edge [to_um [[[$block findInst [lindex $stage_names end]] getBBox] xMax]]
set strip_edge [to_um [[[$block findInst $first_partition] getBBox] yMax]]

# Stitch eight core chains and one ring chain
set enable_net [[$block findBTerm scan_en] getNet]
set chain_plan [list core_clk $core_chains 0 ring_clk $ring_chains $core_chains]
set stitched 0
foreach {clock count first_port} $chain_plan {
  set members {}
  foreach flop $flops {
    if {[dict get $domains [$flop getName]] eq $clock} {
      lappend members $flop
    }
  }
  set chain_index $first_port
  foreach chain [order_chains_along $members $count $west_edge $east_edge $strip_edge] {
    set chain [keep_synchronizer_off_end $chain $first_stages]
    stitch_after_stage $block $chain "scan_out\[$chain_index\]" $last_partition $enable_net
    puts "Scan: chain $chain_index on $clock, [llength $chain] flops after $last_partition"
    incr stitched [llength $chain]
    incr chain_index
  }
}
if {$stitched != [llength $flops]} {
  error "[expr {[llength $flops] - $stitched}] flops were left out of the chains"
}

# Free the scan enable while repairing. Under its case analysis the resizer leaves the enable
# unbuffered, with a load on every flop.
unset_case_analysis [get_ports scan_en]

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -verbose

# Legalize before repairing setup. The buffers that repair_design puts on nets crossing a partition
# move to the nearest rows, and setup repair then sees them where they stay.
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Hold the scan enable low again, as the functional constraints do
set_case_analysis 0 [get_ports scan_en]

# Legalize the setup repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check the placed design as the floorplan was checked, now with scan stitched
check_macros $block
check_supplies
check_constraints

# Report timing at SS, the area and the cells
report_timing_summary $reports/3_place.rpt "placement"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_place_endpoints.rpt
report_cells $block $reports/3_place_cells.rpt
report_utilization $block

write_db $build_dir/3_place.odb

# Estimate congestion with a global route that is not kept
# The estimate is a report, not a gate: if the router stops (GRT-0228 was seen once on the ideal
# core clock net of 3,536 pins), the stage writes the error into the report and goes on, and the
# global route after the clock trees judges congestion.
set_global_routing_layer_adjustment $signal_layers_min-$top_layer 0.25
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt} error]} {
  set channel [open $reports/3_place_congestion.rpt w]
  puts $channel "congestion estimate failed: $error"
  close $channel
  puts "Placement: congestion estimate failed: $error"
}

# Save a picture of the placed layout last, since the picture's hidden window takes the log
# from then on. The supply nets are left out, because they would hide the cells.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
