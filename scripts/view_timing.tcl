# Top timing over the partition's views

source flow/asap7.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set top_netlist $::env(VIEW_TOP_NETLIST)
set top_spef $::env(VIEW_TOP_SPEF)
set view $::env(VIEW_LIBERTY)
set sdc_file constraints/mat_top.$mode.sdc
set out_dir $::env(VIEW_OUT)/${mode}_$corner
puts "view_timing: $mode at $corner, top $top_netlist, partition view $view"

# Check the inputs
foreach file [list $top_netlist $top_spef $view $sdc_file] {
  if {![file readable $file]} {
    puts "view_timing: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# Read the cells of one corner and the partition's view of that corner
foreach library [asap7_liberty $corner] {
  read_liberty $library
}
read_liberty $view
read_verilog $top_netlist
link_design mat_top
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mat_stage" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  puts "view_timing: found [llength $partitions] instances of mat_stage, not 4"
  exit 1
}
read_spef $top_spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the top's early derate off the partition's views when asked, to see what it adds
if {[info exists ::env(VIEW_NO_PARTITION_DERATE)] && $::env(VIEW_NO_PARTITION_DERATE)} {
  set_timing_derate -early 0.95 -cell_delay [get_lib_cells */mat_stage]
  puts "view_timing: partition views at the top's own early derate of 0.95"
}

# Source a trial of extra constraints when one is given
if {[info exists ::env(VIEW_EXTRA)]} {
  source $::env(VIEW_EXTRA)
  puts "view_timing: extra constraints from $::env(VIEW_EXTRA)"
}

# Report the boundaries
source scripts/boundaries.tcl
if {[catch {report_boundaries $out_dir $partitions 1} message]} {
  puts "view_timing: $message"
  exit 1
}
set channel [open $out_dir/boundaries.rpt]
puts [read $channel]
close $channel
puts "view_timing: reports in $out_dir"
