# mat_stage detailed routing

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

asap7_read_views ss
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# Route in detail on the layers that set_routing_layers gave, M2 to M5. The router stops after a
# fixed number of rounds, so that a run that does not converge still ends with its markers reported.
# Behind the vector pins the markers fell slowly after round 10, each round then taking 10 to 35
# minutes on one thread (1,370 markers after round 10 and 449 after round 19 in stage-route-4).
set route_iterations 10
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "Routing: $violations violations left"

# Fill the empty sites with fillers of every threshold voltage in use, since a gap takes the
# implant of its neighbours, and connect their supplies
set fill_masters {}
foreach vt $vt_list {
  foreach cell {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
    lappend fill_masters ${cell}_[dict get $vt_tags $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/5_2_route.odb
