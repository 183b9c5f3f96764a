# mat_stage timing ECO on the routed database

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# Hold margin in ps
set eco_hold_margin 3

# Setup margin in ps for the ECO's repairs. The changed nets' new routes took the repaired setup from
# +4.1 ps to -23.2 ps in stage-route-9's first ECO, where every net was routed again.
set eco_setup_margin 10

# Output buffers from fast to slow, the kit's smallest hold buffer last (the slowest BUFx2 left 9
# outputs 0.9 ps short of hold at FF in stage-route-9's sign-off), and the setup slack that an output
# needs before it takes a delay cell, which costs about 34 ps at SS
set output_buffer_flavours {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set output_delay_reserve 40

# The specification's slew limit in ps, and the buffer that serves loads that miss it on the routed
# wires
set slew_limit 320
set slew_buffer_cell BUFx4_ASAP7_75t_R

# The stage runs in rounds, each a stage of its own that reads the last one's database and the
# parasitics extracted from it: the repair times the nets that it creates on a wire-load model, and
# in stage-route-9's first round a slew buffer's new net of 65 ps took the repaired setup from
# +10.6 ps to -24.3 ps once routed. The next round sees that wire.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)

# Read the routed design at SS and FF, without its fillers, so that the repair finds free sites
asap7_read_views {ss ff}
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */SDFH*]
remove_fillers

# Time the routed design on its extracted parasitics. The constraints are read after the
# parasitics, since their port budgets count from the mean clock arrival at the port registers,
# which the extracted clock wires move: read before extraction, the final stage's own timing gave
# setup -1.0 ps, where the sign-off, which reads them after, gave -54.2 ps on the same layout
# (stage-route-5).
# The parasitics were extracted in a session of their own (flow/scripts/extract.tcl): extraction
# drops the router's patches from the database, and the detailed router, run after it in the same
# session, then reported 836,104 markers where the route stage had left 1,337.
source $platform_dir/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_timing_summary $reports/${eco_to}_before.rpt "routed, before the ECO"
report_hold_summary $reports/${eco_to}_before.rpt "routed, before the ECO"

# Keep the stored global routes and the wires of every net that the repair leaves alone, and route
# only the changed nets again (flow/scripts/eco.tcl)
if {![grt::have_routes]} {
  error "$eco_from.odb holds no global routes"
}
global_route -start_incremental
set snapshot [eco_snapshot $block]

# Setup repair leaves buffers in place: its buffer removal crashed in the second round of stage-route-9
# (a segmentation fault in the resizer's slew estimate after a removal, rsz::Resizer::stitchTrees).
# Repair slew and capacitance with the scan enable free, since under its case analysis the
# resizer leaves the enable's nets alone (447 ps slew at lookup[9]'s bitmap registers in
# stage-route-5); then setup at SS, hold at SS and FF with the scan enable free and the kit's hold
# buffers allowed, and setup again where a hold buffer took too much of a path
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set slew_buffers [buffer_slow_loads $block $slew_limit $slew_buffer_cell 8 slew_fix]
puts "ECO: $slew_buffers buffers before loads whose slew on the routed wires missed $slew_limit ps"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 30 -verbose

# Hold at the outputs, where repair_timing leaves the misses standing: first a slower flavour of
# each short output's buffer while setup holds, then a delay cell where setup has room for one
set swapped [slow_output_drivers $block * $output_buffer_flavours $eco_hold_margin 0]
puts "ECO: $swapped output buffers swapped to a slower flavour"
set output_hold [delay_before_outputs $block * BUFx2_ASAP7_75t_R $eco_hold_margin 3 output_hold $output_delay_reserve]
puts "ECO: $output_hold delay cells before the outputs"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
report_timing_summary $reports/${eco_to}_repaired.rpt "repaired, on the routed wires"
report_hold_summary $reports/${eco_to}_repaired.rpt "repaired, on the routed wires"

# Legalize the new cells, take out the routes of the nets that changed, and route those again
# globally from the stored routes. The detailed route is a stage of its own
# (flow/mat_stage/eco_route.tcl), which reads the database written here.
eco_legalize $block $snapshot
set changed [eco_changed_nets $block $snapshot]
set unrouted [eco_unroute_nets $block $changed]
puts "ECO: [llength $changed] nets changed, routes of $unrouted taken out"
global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt
write_db $build_dir/${eco_to}_grt.odb
