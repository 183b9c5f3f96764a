# mat_stage timing ECO on the routed database

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
source flow/scripts/clock_trim.tcl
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

# One clock buffer at the core clock tap, ahead of every branch. The tree builder hangs its trees
# on the port itself (the register tree behind its delay buffers, the gated and macro tree beside
# it), so in flat timing the branches part at the H-tree's last buffer in the north strip: the drop
# wire to the tap then counts late on one side of a path and early on the other, and paths inside
# the partition read their hold about 4 ps worse than in the partition alone (3.7 ps short at FF
# in top-route-17's flat timing, 0.4 ps to spare alone). Behind a cell of the partition's own the
# branches part inside the partition, wherever it stands.
proc clock_port_root {block port cell} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend iterms $iterm
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set name ${port}_port_root
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
    -location [list [to_um [$box xCenter]] [to_um [$box yCenter]]] -buffer_name $name -net_name ${name}_net
  # The buffer and net take a number after the names given: find them from a load
  set root_net [[lindex $iterms 0] getNet]
  $root_net setSigType CLOCK
  puts "ECO: [[[$root_net getFirstOutput] getInst] getName] drives [$root_net getName] at the $port tap"
  return [llength $loads]
}
set root_loads [clock_port_root $block core_clk BUFx24_ASAP7_75t_SL]
puts "ECO: core_clk root buffer ahead of $root_loads branches"

# A buffer beside each input pin whose loads stand far from it. The reset's pin is on the north
# edge and its first buffer near the middle, 109 um away: driven through the pin, that wire
# reached the buffer with a 351.9 ps slew in flat timing, and u_stage3's mask clock gate enable
# missed setup by 9.2 ps at SS (top-route-17).
proc buffer_far_inputs {block reach cell} {
  set core [$block getCoreArea]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [to_um [$box xCenter]]
    set y [to_um [$box yCenter]]
    set far 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      set load [$iterm getBBox]
      set far [expr {max($far, abs([to_um [$load xCenter]] - $x) + abs([to_um [$load yCenter]] - $y))}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {$far <= $reach} {
      continue
    }
    # Inside the core, a few rows in from the pin's edge
    set x [expr {min(max($x, [to_um [$core xMin]] + 2.0), [to_um [$core xMax]] - 2.0)}]
    set y [expr {min(max($y, [to_um [$core yMin]] + 2.0), [to_um [$core yMax]] - 2.0)}]
    # Name the buffer without the bit's brackets. In close-1 vec_in_data[500]_pin_buffer_net, in the
    # middle of a name, came out unescaped in the extracted parasitics, which the sign-off then read
    # as no parasitics for the net.
    set name [string map {[ _ ] _} [$bterm getName]]_pin_buffer
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    puts [format "ECO: %s buffered at its pin, its farthest load %.1f um away" [$bterm getName] $far]
    incr inserted
  }
  return $inserted
}
buffer_far_inputs $block 25.0 BUFx12f_ASAP7_75t_SL

# Clock arrival trim on the extracted wires (flow/scripts/clock_trim.tcl). In stage-route-13 the core
# clock pins of the partition alone spanned 269.9 ps (lookup 3's SRAM) to 394.9 ps (lookup 9's key
# registers) at SS: the tree stage balanced its branches on estimated wires, and once routed the
# level-two wires of the south half came 71 to 74 ps long, so that the branches there with four or
# five balance cells came last, while lookup 3's and lookup 0's SRAMs came first at 269.9 and
# 286.0 ps. In top-route-19's flat timing that span alone was 125 ps against the specification's
# 100 ps of skew, and the latest register, behind a tap at 212.9 ps, came 613.4 ps after the clock
# port against its 600 ps of insertion. At FF the latest pin was lookup 6's SRAM, whose clock comes
# through long wires that the fast corner speeds less than cells: 442.7 ps in flat timing, 15 ps
# after the latest register.
# The marks follow the arrivals. The high mark keeps the partition's latest pin within the
# specification's 600 ps of insertion behind the latest tap that the port budgets measured on the
# top (flat_margin for flat timing reading the partition later, tap_margin for a new top layout,
# whose latest tap at SS came between 190.2 ps and 212.9 ps in top-route-19 to -22). Behind a tap
# at 195.5 ps it stands at 375.5 ps, above the 544-bit delay registers (373.6 ps at most in
# stage-route-13), which take clock to output as their only hold margin and so keep their balance
# cells. The low mark keeps the
# partition's span at SS within partition_span, which leaves the top's registers the rest of the
# specification's 100 ps of skew. The early high mark takes the SRAMs' late clocks at FF back to
# the latest early arrival of the partition's registers (their early arrivals at FF came up to
# 251.5 ps, the registers' to 223 ps, in stage-route-13).
source constraints/mat_stage.budgets.tcl
set insertion_limit 600.0
set tap_margin 23.0
set partition_span 75.0
set clock_trim_high [expr {$insertion_limit - $tap_arrival_ss - $flat_margin - $tap_margin}]
set clock_trim_low [expr {$clock_trim_high - $partition_span}]
# Measure the early high mark in the first round only and keep it for the second. Measured again
# after the first round's trim it came 10.1 ps lower (216.5 ps against 226.6 ps in close-1), and each
# round would lower it further.
set marks_file $build_dir/clock_trim_marks.tcl
if {$eco_from eq "5_2_route"} {
  set register_early {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master]} {
      lappend register_early [trim_early_arrival $pin]
    }
  }
  set clock_trim_high_early [tcl::mathfunc::max {*}$register_early]
  set channel [open $marks_file w]
  puts $channel "set clock_trim_high_early $clock_trim_high_early"
  close $channel
} else {
  source $marks_file
}
puts [format "ECO: clock trim marks %.1f and %.1f ps at SS behind a tap at %.1f ps, early high mark %.1f ps at FF" \
  $clock_trim_high $clock_trim_low $tap_arrival_ss $clock_trim_high_early]
lassign [trim_clock $block core_clk {clock_balance_* delaybuf_*} {fakeram*} BUFx6f_ASAP7_75t_SL \
  $clock_trim_high $clock_trim_low 4 $clock_trim_high_early] trimmed lifted
puts "ECO: clock trim took out $trimmed delay cells and put $lifted beside macro clock pins"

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
puts "ECO: guides of [trim_restore_guides $block] clock nets joined by the trim kept from their routes"
write_db $build_dir/${eco_to}_grt.odb
