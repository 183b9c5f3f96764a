# mat_stage timing ECO, detailed route of the nets that the repair changed (flow/mat_stage/eco.tcl)

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# The rounds of the detailed router, as many as the route stage's; the reach in um around a pin
# without access point within which the routes are taken out, and the stops after which every net
# is routed again (flow/scripts/eco.tcl)
set eco_route_iterations 10
set eco_access_radius 2.0
set eco_access_stops 4

set eco_to $::env(ECO_TO)
set log_file $::env(ECO_LOG)
set pins_file $build_dir/${eco_to}_access_pins.txt

asap7_read_views ss
read_db $build_dir/${eco_to}_grt.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
if {![grt::have_routes]} {
  error "${eco_to}_grt.odb holds no global routes"
}
eco_prepare_route $block $pins_file $eco_access_radius $eco_access_stops
set unrouted [eco_unrouted_count $block]
puts "ECO: $unrouted nets to route"
eco_detailed_route $log_file $pins_file $eco_access_stops -output_drc $reports/${eco_to}_drc.rpt \
  -droute_end_iter $eco_route_iterations -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]

# Route the nets at the markers that the router left once more, from their global routes, with their
# neighbours' routes in place
if {$violations > 0} {
  set marked [eco_marked_nets $block $reports/${eco_to}_drc.rpt]
  set again [eco_unroute_nets $block $marked]
  puts "ECO: routes of $again nets at the markers taken out: $marked"
  eco_detailed_route $log_file $pins_file $eco_access_stops -output_drc $reports/${eco_to}_drc.rpt \
    -droute_end_iter $eco_route_iterations -drc_report_iter_step 1 -verbose 1
  set violations [detailed_route_num_drvs]
}
set channel [open $reports/${eco_to}.rpt w]
puts $channel "ECO: detailed route, $unrouted nets routed, [llength [eco_access_pins $pins_file]] stops at a pin without access point before, $violations violations left after $eco_route_iterations rounds"
close $channel
puts "ECO: $violations violations left"

# Fill again, as the route stage does
set fill_masters {}
foreach vt $vt_list {
  foreach cell {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
    lappend fill_masters ${cell}_[dict get $vt_tags $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/${eco_to}.odb
