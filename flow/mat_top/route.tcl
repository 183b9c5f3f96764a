# mat_top routing

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# Read the top with its clock trees and the partition's views at both corners
asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
asap7_set_routing $top_layer
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Route globally, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers_min-$top_layer $route_layer_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
htree_parasitics
report_timing_summary $reports/5_1_global_route.rpt "global route"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_1_global_route_paths.rpt

# Stop before detailed routing while setup is far from met. The global-route estimate gives the
# register trees the platform's layer capacitance, which is 2.6 times what the sign-off extraction
# gave the routed column hauls on M4 (top-route-4), and so clocks the column registers late: in
# top-route-5 it put ingress_data[481] at 688 ps at SS, where the clock stage's estimate, with the
# extracted wire figures, gave 523 ps. Where the global-route estimate misses by more than the
# limit, judge again with the clock stage's estimate.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_setup_limit} {
  puts [format "Global route: setup misses by %.1f ps on the global-route estimate; timing again on the clock stage's estimate" [expr {-$worst}]]
  set_wire_rc -clock -resistance [lindex $register_clock_wire_rc 0] -capacitance [lindex $register_clock_wire_rc 1]
  estimate_clock_parasitics
  report_timing_summary $reports/5_1_global_route_clock_estimate.rpt "placement estimate, extracted clock wire figures"
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  source $platform_dir/setRC.tcl
  if {$worst < -$route_setup_limit} {
    error [format "setup misses by %.1f ps, more than the %.1f ps that detailed routing may start with" [expr {-$worst}] $route_setup_limit]
  }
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
# down, so that the detailed router keeps the tree on its own layers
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
puts "H-tree: guides of $tree_nets nets replaced"

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set channel [open $reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Detailed route: $violations violations left"

write_db $build_dir/5_route.odb

# Time the routed top at both corners on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_timing_summary $reports/5_route.rpt "detailed route"

# Save a picture of the routing congestion last, since the picture's hidden window takes the log
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Heat Maps/Routing Congestion} true} $build_dir/congestion.png
