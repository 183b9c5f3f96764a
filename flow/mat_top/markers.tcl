# mat_top: route again, in a stage of their own, the nets around the detailed router's markers left
# after the timing ECO
#
# The ECO's marker pass routes only the nets that a marker names, with every other route in place,
# and in top-route-15 it left the M6 short between net2520 and net2522 above u_packet_bank2's
# register file where it stood, as the route stage and the ECO of top-route-8 and top-route-11 had.
# Here the routes of every net whose global route passes within marker_reach um of a marker are
# taken out as well, and the router routes them again from their stored global routes; the reach
# doubles on each of marker_tries tries while markers remain (flow/scripts/eco.tcl). With no
# marker, the database passes through unchanged.

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

set marker_reach 1.0
set marker_tries 3

asap7_read_views ss
read_lef $abstract_dir/$partition.lef
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
if {![grt::have_routes]} {
  error "5_eco.odb holds no global routes"
}

set summary [route_markers_again $block $reports/5_eco_drc.rpt $reports/5_markers_drc $marker_reach \
  $marker_tries $route_end_iteration]
set channel [open $reports/5_markers.rpt w]
puts $channel $summary
close $channel
puts "Markers: $summary"
write_db $build_dir/5_markers.odb
