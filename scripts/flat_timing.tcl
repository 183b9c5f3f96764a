# Flat timing of mat_top and its partitions

source flow/asap7.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set stage_netlist $::env(FLAT_STAGE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set stage_spef $::env(FLAT_STAGE_SPEF)
set sdc_file constraints/mat_top.$mode.sdc
set out_dir $::env(FLAT_OUT)/${mode}_$corner
puts "flat_timing: $mode at $corner, top $top_netlist, partition $stage_netlist"

# Check the inputs
foreach file [list $top_netlist $stage_netlist $top_spef $stage_spef $sdc_file] {
  if {![file readable $file]} {
    puts "flat_timing: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# Read the cells and macros of one corner
foreach library [asap7_liberty $corner] {
  read_liberty $library
}

# Link the top over the partition netlist
read_verilog $top_netlist
read_verilog $stage_netlist
link_design mat_top
set partitions {}
foreach cell [get_cells -filter "ref_name == mat_stage" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  puts "flat_timing: found [llength $partitions] instances of mat_stage, not 4"
  exit 1
}
puts "flat_timing: linked, partitions $partitions"

# Read the top's parasitics and the partition's for each copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $stage_spef
}

# Constrain the mode with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold scan enable at the scan flops instead of the port in shift mode. OpenSTA passes no clock
# edge through a clock gate whose SE is held at 1, which would leave every gated register unclocked.
set static_pins {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flop_enables {}
  foreach cell [get_cells -hierarchical *] {
    set kind [string range [get_property $cell ref_name] 0 2]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "SE"} {
        continue
      }
      if {$kind eq "SDF"} {
        lappend flop_enables $pin
      } elseif {$kind eq "ICG"} {
        dict set static_pins [get_full_name $pin] 1
      }
    }
  }
  if {[llength $flop_enables] == 0 || [dict size $static_pins] == 0} {
    puts "flat_timing: found no scan flop or no clock gate"
    exit 1
  }
  set_case_analysis 1 $flop_enables
  puts "flat_timing: scan enable held at [llength $flop_enables] scan flops, free at [dict size $static_pins] clock gates"
}

# Record unclocked registers and unconstrained endpoints, which the slack check counts. The clock
# gates' SE pins in shift mode are left out, since scan enable is static there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked {}
foreach line [split [string trim [sta::redirect_string_end]] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $static_pins $name]} {
    continue
  }
  if {[regexp {^Warning: There (are|is) \d+ (unconstrained endpoints|unclocked register)} $line]} {
    continue
  }
  lappend unchecked $line
}
set channel [open $out_dir/check_setup.rpt w]
puts $channel [join $unchecked \n]
close $channel
puts "flat_timing: check_setup lists [llength $unchecked] problems"

# Derate the partitions' SRAMs by 10%, as the partition's own constraints do. Their views are
# typical only, and the top's constraints derate only the top's register files.
set partition_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams

# Stop on a driven net without parasitics. Drivers with no load, such as the unused bits of the
# action SRAMs' read data, get no wire and so no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "flat_timing: [llength $missing] driven nets carry no parasitics, first [lindex $missing 0]"
  exit 1
}
puts "flat_timing: every driven net carries parasitics"

# Report setup and hold
puts "flat_timing: timing"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat_timing: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
if {abs($setup_wns) > 1e9 || abs($hold_wns) > 1e9} {
  puts "flat_timing: no constrained path"
  exit 1
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 1000 -sort_by_slack -format end > $out_dir/hold_endpoints.rpt

# Report each boundary of the partitions and the worst paths of each clock
puts "flat_timing: boundaries"
source scripts/boundaries.tcl
if {[catch {report_boundaries $out_dir $partitions 0} message]} {
  puts "flat_timing: $message"
  exit 1
}
report_clock_paths $out_dir

# Dump the clock arrival at every core_clk register, macros included
puts "flat_timing: clock arrivals"
set registers [all_registers -clock core_clk -clock_pins -edge_triggered]
set channel [open $out_dir/clock_arrivals.tsv w]
puts $channel "pin\tcell\tlate_ps\tearly_ps"
foreach pin $registers {
  puts $channel [format "%s\t%s\t%.2f\t%.2f" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel

# Dump each partition's tap arrival, taken at the first cell inside it on core_clk. Every copy has
# the same wire from its tap to that cell, so the spread between copies is the spread at the taps.
set channel [open $out_dir/tap_arrivals.tsv w]
puts $channel "partition\tpin\tlate_ps\tearly_ps"
foreach partition $partitions {
  set first ""
  foreach pin [get_pins -of_objects [get_nets $partition/core_clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {$first eq "" || [get_property $pin arrival_max_rise] < [get_property $first arrival_max_rise]} {
      set first $pin
    }
  }
  if {$first eq ""} {
    puts "flat_timing: no cell on core_clk inside $partition"
    exit 1
  }
  puts $channel [format "%s\t%s\t%.2f\t%.2f" $partition [get_full_name $first] \
    [get_property $first arrival_max_rise] [get_property $first arrival_min_rise]]
}
close $channel

# Write the summary that the checks read
set channel [open $out_dir/summary.txt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel [format "setup_wns_ps %.1f" $setup_wns]
puts $channel [format "setup_tns_ps %.1f" $setup_tns]
puts $channel [format "hold_wns_ps %.1f" $hold_wns]
puts $channel [format "hold_tns_ps %.1f" $hold_tns]
puts $channel "registers [llength $registers]"
puts $channel "check_setup_problems [llength $unchecked]"
close $channel
puts [format "flat_timing: %s at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "flat_timing: reports in $out_dir"
