# mat_stage abstract for the top

source flow/asap7.tcl
source flow/mat_top/config.tcl
set_thread_count $::env(THREADS)

set source_db $::env(ABSTRACT_FROM)
set corner $::env(ABSTRACT_CORNER)
file mkdir $abstract_dir
puts "mat_stage abstract: $corner view from $source_db"

# Load one corner only, so that the view gets that corner's delays
asap7_read_views $corner
read_db $source_db
set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  error "$source_db holds [$block getName], not $partition"
}

# Read the partition's constraints without their port drivers. write_timing_model counts a driving
# cell into every arc (about 25 ps), which the top's own drivers would then count a second time.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {
  puts "Skipping set_driving_cell [lrange $args 0 3]"
}
source $::env(STAGE_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Give the clock pin the slew that the top's H-tree delivers there at this corner, as the port
# budgets measured it (constraints/mat_stage.budgets.tcl). Without it the model's arcs assume an
# ideal edge at the pin.
set clock_slew [set partition_clock_slew_$corner]
set_input_transition $clock_slew [get_ports core_clk]
puts "mat_stage abstract: clock slew $clock_slew ps at core_clk"

# Propagate the clocks once the partition has its own tree, so that every arc of the model carries
# the tree's insertion. The clock port then drives a few buffers rather than the registers.
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
if {$clock_loads < $abstract_tree_fanout} {
  set_propagated_clock [all_clocks]
  puts "Clocks propagated, the clock port drives $clock_loads pins"
}

# Read the partition's extracted parasitics where they were written beside it, or else estimate
# wires once cells are placed
set spef [file rootname $source_db].spef
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "Read parasitics from $spef"
} elseif {$placed > 0} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "Estimated parasitics of $placed placed cells"
}

# Leave the clock source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name ${partition}_$corner -cell_name $partition $abstract_dir/${partition}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$partition.lef
}
puts "Wrote the $corner view of $partition"
