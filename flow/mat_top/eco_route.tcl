# mat_top timing ECO, detailed route of the nets that the repair changed (flow/mat_top/eco.tcl), and
# the timing of the repaired top

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# The reach in um around a pin without access point within which the routes are taken out, and the
# stops after which every net is routed again (flow/scripts/eco.tcl)
set eco_access_radius 2.0
set eco_access_stops 4
set log_file $::env(ECO_LOG)
set pins_file $build_dir/5_eco_access_pins.txt

asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/5_eco_grt.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
source $platform_dir/setRC.tcl
if {![grt::have_routes]} {
  error "5_eco_grt.odb holds no global routes"
}

eco_prepare_route $block $pins_file $eco_access_radius $eco_access_stops
set unrouted [eco_unrouted_count $block]
puts "ECO: $unrouted nets to route"
eco_detailed_route $log_file $pins_file $eco_access_stops -output_drc $reports/5_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
set channel [open $reports/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "ECO: detailed route, $unrouted nets routed, $violations violations left"

# Route the nets at the markers that the router left once more, from their global routes, with their
# neighbours' routes in place. The route stage and the ECO left one M6 short above u_packet_bank2's
# register file in top-route-8 and top-route-11, which 40 rounds of the router's own repair did not
# clear.
if {$violations > 0} {
  set marked [eco_marked_nets $block $reports/5_eco_drc.rpt]
  set again [eco_unroute_nets $block $marked]
  puts "ECO: routes of $again nets at the markers taken out: $marked"
  eco_detailed_route $log_file $pins_file $eco_access_stops -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  set channel [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "ECO: detailed route, $again nets at the markers routed again, $violations violations left"
}

# Count the hold cells in the design
source flow/scripts/hold_cells.tcl
set added [lindex [dict get [hold_cell_share $block] all] 0]
puts "ECO: $added hold cells in the design"

write_db $build_dir/5_eco.odb

# Time the repaired top at both corners on parasitics extracted afresh. The constraints come after
# the parasitics, as in flow/mat_top/eco.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_timing_summary $reports/5_eco.rpt "routed, after the ECO"
report_hold_summary $reports/5_eco.rpt "routed, after the ECO"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_eco_hold_paths.rpt
set channel [open $reports/5_eco.rpt a]
puts $channel "ECO: detailed route, $unrouted nets routed, [llength [eco_access_pins $pins_file]] stops at a pin without access point before, $violations violations left after $route_end_iteration rounds"
close $channel
