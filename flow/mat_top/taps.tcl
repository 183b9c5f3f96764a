# mat_top tap and hold trims on the routed database

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# The H-tree is symmetric as laid, but the router runs signal nets beside its wires, and their
# coupling is not: in top-route-18 the trunk's east half carried 24.5 fF of coupling and its west
# half 14.5 fF, and in flat timing the east pair's taps came 17.3 ps after the west pair's at SS,
# against the specification's 15 ps of tap spread. This stage times the routed tree on its
# extracted parasitics at SS and FF and gives each of the two branch buffers the threshold voltage,
# of RVT, LVT and SLVT, that brings the four taps closest together at the worse corner. The
# flavours of a cell share one footprint and one set of pins, so no wire changes.
set branch_buffers {htree_branch_west htree_branch_east}
set flavours {R L SL}

asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/5_markers.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_markers.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The taps: each partition's core clock pin
set taps {}
foreach name [lsort -dictionary [macro_names $partition]] {
  lappend taps [get_pins $name/core_clk]
}
if {[llength $taps] != 4} {
  error "expected 4 partition clock pins, found [llength $taps]"
}

source flow/mat_top/tap_trim.tcl
trim_taps $block $taps $branch_buffers $flavours $reports/5_taps.rpt

# Trim hold by the launching registers' flavours, on the same parasitics and with no wire changed.
# The ECO's repair leaves its hold margin, but its detailed route moves clock wires as well, and in
# top-route-20 the top signed off with 0.0 ps of hold at FF, and 26 scan paths had less than 5 ps.
source flow/scripts/hold_trim.tcl
set hold_trim_mark 6.0
set hold_trim_setup_floor 10.0
set hold_swaps [trim_hold_launchers {SL L R} $hold_trim_mark $hold_trim_setup_floor 400]

# Trim hold behind the partitions by the capture leaves' flavours. The mark is higher, since the
# partition's views read the hold of their outputs about 5.4 ps later than flat timing does (the
# egress column of top-route-21). The registers' own outputs keep at least 3 ps, as the scan paths
# between the egress registers cross leaves.
set leaf_swaps [trim_hold_capture_leaves {SL L R} $partition 12.0 $hold_trim_setup_floor 3.0 100]
set channel [open $reports/5_taps.rpt a]
puts $channel [format "Hold trim: %d registers slower, %d capture leaves faster, hold WNS %.2f ps, setup WNS %.2f ps" \
  $hold_swaps $leaf_swaps [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $channel

write_db $build_dir/5_taps.odb
