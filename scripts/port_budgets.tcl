# Partition port budgets from the top's clock tree

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
set_thread_count $::env(THREADS)

# Measure on the finished top with its extracted parasitics where it exists, else on the top after
# its clock trees with the placement estimate
set database $build_dir/4_cts.odb
set spef ""
if {[file exists $build_dir/6_final.odb] && [file exists $build_dir/6_final.spef]} {
  set database $build_dir/6_final.odb
  set spef $build_dir/6_final.spef
}
if {[info exists ::env(BUDGETS_FROM)]} {
  set database $::env(BUDGETS_FROM)
  set spef ""
}

# Write the budgets to BUDGETS_FILE, or measure the tree against the budgets in BUDGETS_CHECK
set output ""
set check ""
if {[info exists ::env(BUDGETS_CHECK)]} {
  set check $::env(BUDGETS_CHECK)
} else {
  set output $::env(BUDGETS_FILE)
}

# Budgets that do not follow the tree, in ps, and the derate of the constraints
set vector_channel 150
set launch_min 30
set match_out_budget 300
set reset_in_max 300
set scan_enable_max 300
set ring_in_max 5000
set ring_out_max 5000
set scan_in_max 445
set scan_out_budget 444
set crossing_max 889
set port_driver BUFx2_ASAP7_75t_R
set port_load 3
set derate 0.05
set flat_margin 6

# A new layout moves the taps and branches, so the budgets carry margins above the figures
# measured on one layout (the specification, section Port budgets)
set spread_margin 2.0
set ocv_margin 1.0
set corners {ss tt ff}
foreach file [concat $database [lmap corner $corners {format %s/%s_%s.lib $abstract_dir $partition $corner}] $check] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
puts "Port budgets: clock tree of $database"

# Read the top after its tree at every corner
asap7_read_views $corners
read_lef $abstract_dir/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "Port budgets: parasitics from $spef"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $register_clock_layer
  estimate_clock_parasitics
}

# Find the partitions from west to east and the point where their clock paths part
set block [ord::get_db_block]
set stages {}
foreach name [macro_names $partition] {
  lappend stages [list $name [[[$block findInst $name] getBBox] xMin]]
}
set stages [lmap entry [lsort -integer -index 1 $stages] {lindex $entry 0}]
if {[llength $stages] != 4 || [$block findInst htree_root] eq "NULL"} {
  error "$database holds no H-tree over four partitions"
}
set middle [lrange $stages 1 2]
set fork htree_root/Y

# Measure the taps, the fork and the partition's own insertion at each corner. The two middle
# partitions share the tree only up to the fork, so the vector between them sees the derate on
# both whole paths from the fork to their registers, the launch early and the capture late. Each
# partition's own timing derates its own tree already: the launch side checks its outputs' hold
# with the early tree, and the capture side its inputs' hold with the late tree, both against the
# mean arrival that the budgets count from. The budgets therefore carry only the derate of the
# H-tree's unshared branches, from the fork to the two taps.
set tree_ocv 0.0
set tap_spread 0.0
set record {}
set clock_slews [dict create]
foreach corner $corners {
  set insertion [block_insertion $abstract_dir/${partition}_$corner.lib core_clk]
  set fork_arrival [clock_arrival $fork $corner]
  set taps [lmap name $stages {clock_arrival $name/core_clk $corner}]
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  set unshared 0.0
  set branches 0.0
  foreach name $middle {
    set branch [expr {[clock_arrival $name/core_clk $corner] - $fork_arrival}]
    set unshared [expr {$unshared + $branch + $insertion}]
    set branches [expr {$branches + $branch}]
  }
  set ocv [expr {$derate * $branches}]
  set tree_ocv [expr {max($tree_ocv, $ocv)}]
  set tap_spread [expr {max($tap_spread, $spread)}]
  if {$corner eq "ss"} {
    set tap_arrival_ss [tcl::mathfunc::max {*}$taps]
  }
  set slew [tcl::mathfunc::max {*}[lmap name $stages {clock_slew $name/core_clk $corner}]]
  dict set clock_slews $corner $slew
  set line [format "%s: taps %s ps, spread %.1f ps, fork %.1f ps, insertion %.1f ps, unshared %.1f ps, H-tree branches %.1f ps, their OCV %.1f ps, slew at the taps %.1f ps" \
    $corner [join [lmap value $taps {format %.1f $value}] " "] $spread $fork_arrival $insertion $unshared $branches $ocv $slew]
  puts "Port budgets: $line"
  lappend record $line
}

# Compare the tree with the budgets that the partition was closed to. Its views were written at
# the budgets' clock slews, so a tap slew further than slew_tolerance from them misreads the views.
if {$check ne ""} {
  set slew_tolerance 10.0
  set assumed [interp create -safe]
  interp invokehidden $assumed source $check
  set misses 0
  set rows [list [list tap_spread $tap_spread [$assumed eval set tap_spread] max] \
    [list tree_ocv $tree_ocv [$assumed eval set tree_ocv] max]]
  foreach corner $corners {
    lappend rows [list partition_clock_slew_$corner [dict get $clock_slews $corner] \
      [$assumed eval set partition_clock_slew_$corner] near]
  }
  interp delete $assumed
  puts [format "%-28s %10s %10s" figure measured_ps budget_ps]
  foreach row $rows {
    lassign $row name measured budget kind
    if {$kind eq "max"} {
      set ok [expr {$measured <= $budget}]
    } else {
      set ok [expr {abs($measured - $budget) <= $slew_tolerance}]
    }
    puts [format "%-28s %10.1f %10.1f %s" $name $measured $budget [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
      incr misses
    }
  }
  if {$misses > 0} {
    puts "check_budgets: MISS, the tree of $database delivers $misses figures worse than $check"
    exit 1
  }
  puts "check_budgets: ok, the tree of $database is within $check"
  exit 0
}

set tree_ocv [expr {int(ceil($tree_ocv + $ocv_margin))}]
set tap_spread [expr {int(ceil($tap_spread + $spread_margin))}]

# Write the budgets
set channel [open $output w]
puts $channel "# Written by scripts/port_budgets.tcl from $database[expr {$spef ne {} ? " with $spef" : " with estimated parasitics"}], partition views from $::env(ABSTRACT_FROM)"
puts $channel "
# mat_stage port budgets

# All figures are in ps and count from the mean clock arrival at the port registers.

# Measured on the clock tree:
[join [lmap line $record {format "#   %s" $line}] \n]

# Vector from a stage's output register to the far side of the channel
set vector_channel $vector_channel

# The two middle stages share only the root of the H-tree. Each partition's own timing derates
# its own tree against the mean arrival, so the budget carries 5% OCV on the H-tree's two
# unshared branches, at the corner where it is larger. The taps' spread comes on top, and a
# margin for the few ps by which flat timing reads a partition's paths worse than the
# partition alone. The first two carry $ocv_margin ps and $spread_margin ps above the measured
# figures, for a new layout of the top.
set tree_ocv $tree_ocv
set tap_spread $tap_spread
set flat_margin $flat_margin

# Earliest change of a registered output after its clock, which every output keeps
set launch_min $launch_min

# Vector
set vec_in_max \[expr {\$vector_channel + \$tree_ocv + \$tap_spread + \$flat_margin}\]
set vec_in_min \[expr {\$launch_min - \$tree_ocv - \$tap_spread - \$flat_margin}\]
set vec_out_budget \$vector_channel
set vec_out_min \[expr {-\$launch_min}\]

# Match report to the counters at the top
set match_out_budget $match_out_budget

# Resets from the distribution registers at the top
set reset_in_max $reset_in_max

# Scan enable from the top, which the case analysis of each mode overrides
set scan_enable_max $scan_enable_max

# Ring, half of its 10 ns cycle on each side of a boundary
set ring_in_max $ring_in_max
set ring_out_max $ring_out_max

# Scan chains between neighbours. Scan data matters only in shift mode, yet the setup check on a
# scan input stands in every mode, so each side of a boundary gets half of the core cycle.
set scan_in_max $scan_in_max
set scan_out_budget $scan_out_budget

# Latest tap arrival at SS, behind which the partition's clock trim counts its insertion
set tap_arrival_ss [format %.1f $tap_arrival_ss]

# Clock slew at the partitions' clock pins, at which the partition's views are written
[join [lmap corner $corners {format "set partition_clock_slew_%s %.0f" $corner [dict get $clock_slews $corner]}] \n]

# Hold at every clocked port, as the vector
set port_in_min \$vec_in_min
set port_out_min \$vec_out_min

# Crossings between core_clk and ring_clk, one core cycle
set crossing_max $crossing_max

# Drivers and loads
set port_driver $port_driver
set port_load $port_load"
close $channel
puts "Port budgets: wrote $output, tree_ocv $tree_ocv ps, tap_spread $tap_spread ps"
