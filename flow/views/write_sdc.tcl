# Constraints of one mode, written out whole

source flow/asap7.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)

set level $::env(VIEWS_LEVEL)
set source_sdc $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)
puts "views: $level constraints from $source_sdc"

# Read the final netlist and its parasitics at SS, the partitions at the top by their SS view
asap7_read_views ss
if {[info exists ::env(VIEWS_PARTITION_LEF)]} {
  read_lef $::env(VIEWS_PARTITION_LEF)
  read_liberty -corner ss $::env(VIEWS_PARTITION_LIB)
}
read_verilog $::env(VIEWS_NETLIST)
link_design $level
read_spef $::env(VIEWS_SPEF)

# Read the constraints as after the tree, so that every budget counts from the register nearest
# the mean clock arrival
set ::clock_tree_built 1
read_constraints $source_sdc
write_sdc -no_timestamp $output.tmp

# Name the partition's timing view by its cell alone, since its library name carries the corner
set channel [open $output.tmp]
set text [read $channel]
close $channel
file delete $output.tmp
set text [regsub -all {\{mat_stage_ss/mat_stage\}} $text {{*/mat_stage}}]
if {[regexp -line {^\s*source\M} $text]} {
  error "the written constraints still source a file"
}
if {[regexp {_ss/|_SS_} $text]} {
  error "the written constraints name a library of one corner"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $output, [llength [split [string trim $text] \n]] lines"
