# mat_top tap trim on the routed database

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

write_db $build_dir/5_taps.odb
