# mat_stage: route again the nets around the detailed router's markers left after the timing ECO

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# The ECO's own marker pass reroutes only the nets that a marker names. The routes of every net near
# a marker come out as well here, within a reach that doubles on each try (flow/scripts/eco.tcl).
# On close-1's database, whose two M2 spacing markers between net8043 and lookup 1's SRAM failed the
# sign-off's routing check, the first try left one marker on another net at the same place
# (markers-trial-1). With no marker, the database passes through unchanged.
set marker_reach 1.0
set marker_tries 2
set marker_iterations 10

asap7_read_views ss
read_db $build_dir/5_4_eco.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
if {![grt::have_routes]} {
  error "5_4_eco.odb holds no global routes"
}

set summary [route_markers_again $block $reports/5_4_eco_drc.rpt $reports/5_4_markers_drc $marker_reach \
  $marker_tries $marker_iterations]
set channel [open $reports/5_4_markers.rpt w]
puts $channel $summary
close $channel
puts "Markers: $summary"
write_db $build_dir/5_4_markers.odb
