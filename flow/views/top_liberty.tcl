# mat_top timing and abstract views

source flow/asap7.tcl
source flow/mat_top/config.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
file mkdir $out_dir
puts "mat_top views: $corner view from $build_dir/6_final.odb"

# Load one corner only, so that the view gets that corner's delays
asap7_read_views $corner
read_lef $abstract_dir/$partition.lef
read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Read the functional constraints without their port drivers, since write_timing_model would count
# the driving cell into every arc and the chip's own drivers would count it again
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {
  puts "Skipping set_driving_cell [lrange $args 0 3]"
}
set ::clock_tree_built 1
source constraints/mat_top.func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]

# The constraints give the clock ports no slew. Give each the slew in ps that the constraints'
# driver (BUFx2_ASAP7_75t_R, also the sign-off's port driver) gave it on the late path in the
# sign-off of top-route-22, so that the arcs keep the edge that the top was signed off with.
set port_clock_slew {
  ss {core_clk 58.4 ring_clk 64.2}
  tt {core_clk 37.7 ring_clk 41.5}
  ff {core_clk 27.0 ring_clk 29.6}
}
dict for {port slew} [dict get $port_clock_slew $corner] {
  set_input_transition $slew [get_ports $port]
  puts "Clock slew at $port: $slew ps"
}

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "Wrote the $corner view of $design"
