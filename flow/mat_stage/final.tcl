# mat_stage final views

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# Read the routed and repaired design at SS and FF
asap7_read_views {ss ff}
read_db $build_dir/5_6_ports.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# Extract parasitics with the kit's rules and time on the written SPEF, as the sign-off does (timed
# on the extraction alone, the stage reported setup -1.0 ps and hold -66.3 ps on stage-route-5, where
# the sign-off found -54.2 ps and -10.7 ps), then read the constraints, whose port budgets count
# from the mean clock arrival on the extracted clock wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# Read for each corner: read once with two corners loaded, the parasitics left hold at FF some ps
# better than the sign-off's (top-route-7 and top-route-8)
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -no_timestamp $build_dir/6_final.sdc

# Report timing on the extracted wires at both corners
check_constraints
report_timing_summary $reports/6_final.rpt "routed"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/6_final_hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_cells $block $reports/6_final_cells.rpt

# Save a picture of the routed layout
save_image -resolution 0.1 $build_dir/final.png
