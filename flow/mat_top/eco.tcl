# mat_top timing ECO on the routed database

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/mat_top/clock.tcl
source flow/scripts/eco.tcl
source flow/scripts/clock_trim.tcl
set_thread_count $::env(THREADS)

# Split every net of the scan enable's distribution that has more than max_loads loads: its loads,
# sorted by x and then y, go in groups of at most max_loads to a buffer of their own at the group's
# centre. The resizer's repair uses a wire-load model here, and the routed nets of up to 93 scan
# enable pins in the strip saw 374 ps of slew at their far pins (top-route-8). Returns the number
# of buffers inserted.
proc split_enable_nets {block port_name max_loads cell} {
  set nets {}
  set frontier [list [[$block findBTerm $port_name] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set out [[$iterm getInst] findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set inserted 0
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        set box [$iterm getBBox]
        lappend loads [list [$box xCenter] [$box yCenter] $iterm]
      }
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
      set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins [lmap load $group {
        set iterm [lindex $load 2]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set name enable_split_[incr inserted]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [to_um $x] [to_um $y]] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  return $inserted
}
set reports $build_dir/reports
file mkdir $reports

# Read the routed top and the partition's views at both corners
asap7_read_views {ss ff}
read_lef $abstract_dir/$partition.lef
read_liberty -corner ss $abstract_dir/${partition}_ss.lib
read_liberty -corner ff $abstract_dir/${partition}_ff.lib
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Time the routed top on the parasitics that the route stage extracted, read for each corner: read
# once with two corners loaded, they left the flow's hold at FF 4 to 6 ps better than sign-off's
# (top-route-7: -6.3 ps in the flow, -6.0 ps in sign-off; top-route-8: -2.3 ps and -4.7 ps). The clock stage's hold
# repair worked on estimated wires, and the extracted clock arrivals differ from them (top-route-6:
# hold -38.3 ps at SS after extraction), so hold is repaired again here on the extracted figures.
# The constraints come after the parasitics, since their port budgets count from the mean clock
# arrival at the port registers, as the sign-off reads them.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_timing_summary $reports/5_eco_before.rpt "routed, before the ECO"
report_hold_summary $reports/5_eco_before.rpt "routed, before the ECO"

# Keep the stored global routes and the wires of every net that the repair leaves alone, and route
# only the changed nets again (flow/scripts/eco.tcl). The resizer needs the global routes in any
# case: on a routed database without them, it crashed in setup repair (top-route-7).
if {![grt::have_routes]} {
  error "5_route.odb holds no global routes"
}
global_route -start_incremental

# Tap trim and register tree trim on the extracted wires, before the repairs, which then time the
# tree as it will stay. Both only change threshold voltages: the flavours of a cell share one
# footprint and one set of pins, so no wire changes, and both come before the ECO's snapshot, so
# that their nets keep their routes.
# The tap trim is the tap trim stage's (flow/mat_top/taps.tcl), which runs again on the final wires.
# In the trial of the register tree trim on top-route-19's routed database, the ECO repaired setup
# to +9.6 ps with the west taps as laid (LVT); the tap trim stage then gave the west branch RVT, the
# west partitions' outputs came 19 ps later, and the final setup was -9.6 ps at the top's
# registers.
source flow/mat_top/tap_trim.tcl
set taps {}
foreach name [lsort -dictionary [macro_names $partition]] {
  lappend taps [get_pins $name/core_clk]
}
trim_taps $block $taps {htree_branch_west htree_branch_east} {R L SL} $reports/5_eco_taps.rpt

# Threshold voltage trim of the register tree (flow/scripts/clock_trim.tcl):
# the tree's buffers take SLVT, then from the leaves up each buffer with a register behind it before
# the low mark takes the slowest flavour that keeps every register behind it at or before the high
# mark. The tree stage balances on estimated wires: in top-route-19's flat timing the top's
# registers came 580.9 to 670.0 ps after the clock port at SS, against 547.5 to 613.4 ps for the
# partitions' registers, which put skew and insertion over the specification's 100 ps and 600 ps.
# Tried on top-route-19's final database, all-SLVT moved them to 508.0 to 588.4 ps at SS; the trim
# with marks of 540 and 588 ps gave 541.1 to 588.4 ps at SS and 323.7 to 387.8 ps at FF in flat
# timing. A register at a given arrival at SS comes earlier at FF on the top's tree, which is
# mostly cells, than on the partitions', where the H-tree's wires carry a third of the delay, so the
# low mark sits high in the partitions' span: their latest pin at FF, lookup 6's SRAM, came 442.7 ps
# after the clock port in top-route-19.
# In the first trial of the stage, with a low mark of 550 ps alone, the top's earliest register at FF
# came 322.2 ps after the port in flat timing (its early arrival 284.1 ps), 120.4 ps before
# lookup 6's SRAM in the partitions as they were then. The early low mark lifts such registers at
# FF too.
# The marks follow the partitions' latest clock pin at each corner, found from the taps' late arrival
# in this session and the longest path of the partition's tree in its view, late derated: in
# top-route-22's flat timing the partitions' latest register came 584.9 ps after the clock port at
# SS and 413.2 ps at FF, where this sum gave 588.4 ps and 415.3 ps. The high mark stands
# insertion_margin before the latest pin at SS, since with the high mark at that pin the top's
# latest register set the insertion delay in top-route-22's flat timing (591.2 ps against the
# partitions' 584.9 ps, the specification's limit being 600 ps). The top's registers then fill
# register_span below it, and at FF they come no earlier than early_reach before the latest pin,
# which held skew at FF to 79.2 ps in top-route-22 (the specification's limit is 100 ps).
set insertion_margin 6.0
set register_span 32.0
set early_reach 125.0
set late_derate 1.05
set partition_latest {}
foreach corner {ss ff} {
  set tree [clock_tree_path $abstract_dir/${partition}_$corner.lib core_clk max]
  set taps [lmap name [macro_names $partition] {clock_late_arrival $name/core_clk $corner}]
  lappend partition_latest [expr {[tcl::mathfunc::max {*}$taps] + $late_derate * $tree}]
}
set clock_trim_high [expr {[lindex $partition_latest 0] - $insertion_margin}]
set clock_trim_low [expr {$clock_trim_high - $register_span}]
set clock_trim_low_early [expr {[lindex $partition_latest 1] - $early_reach}]
puts [format "ECO: partitions' latest clock pin %.1f ps at SS and %.1f ps at FF, marks %.1f, %.1f and %.1f ps" \
  {*}$partition_latest $clock_trim_high $clock_trim_low $clock_trim_low_early]
trim_clock_vt $block core_clk {clkbuf_* clock_* delaybuf_* port_leaf_delay*} {SL L R} $clock_trim_low \
  $clock_trim_high $partition $clock_trim_low_early
set snapshot [eco_snapshot $block]

# Bring every leaf of the port register columns within port_leaf_tolerance of the columns' mean
# clock arrival at SS, now that the clock wires are routed and extracted. The clock stage balanced
# the leaves on estimated wires, and in top-route-16 the leaf of ingress_valid's register alone came
# 44.7 ps before the mean of the 1,090 port registers in sign-off, against 44.45 ps of port skew.
# A leaf that comes too early gets delay buffers after its driver, one at a time.
proc column_registers {group} {
  set found {}
  set frontier [list [get_nets core_clk_$group]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          lappend found [get_full_name $pin]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 0} {
    error "no registers on core_clk_$group"
  }
  return $found
}
set port_leaf_tolerance 10.0
set port_pins [concat [column_registers ingress] [column_registers egress]]
set port_mean [mean_arrival $port_pins ss]
set port_leaves [dict create]
foreach pin $port_pins {
  dict lappend port_leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
set port_leaf_delays 0
dict for {leaf leaf_pins} $port_leaves {
  for {set step 0} {$step < $max_clock_padding} {incr step} {
    set early [expr {$port_mean - [mean_arrival $leaf_pins ss]}]
    if {$early <= $port_leaf_tolerance} {
      break
    }
    set net [get_nets -of_objects [get_pins [lindex $leaf_pins 0]]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set location [lmap value [$inst getLocation] {to_um $value}]
    incr port_leaf_delays
    insert_buffer -net [get_full_name $net] -buffer_cell $clock_padding_cell -location $location \
      -buffer_name port_leaf_delay$port_leaf_delays -net_name core_clk_port_leaf_delay$port_leaf_delays
  }
  if {$step > 0} {
    puts [format "ECO: port register leaf %s of %d registers, %.1f ps from the mean of %.1f ps after %d delay buffers" \
      $leaf [llength $leaf_pins] [expr {[mean_arrival $leaf_pins ss] - $port_mean}] $port_mean $step]
  }
}
puts [format "ECO: %d delay buffers on port register leaves more than %.1f ps before the mean of %d registers at %.1f ps" \
  $port_leaf_delays $port_leaf_tolerance [llength $port_pins] $port_mean]

# Delay cells ahead of the leaves of a clock tree (with the arrivals of flow/scripts/clock_trim.tcl). A leaf is a buffer that drives registers; where
# every register behind it comes before the low mark, or arrives early at FF before the early low
# mark, it gets a delay cell at its input, one at a time and timed again after each, as long as no
# register behind it passes the high mark. The cell drives the leaf buffer alone, so the clock's slew
# at the registers stays as it was. Leaf buffers must match the name patterns and not be marked
# dont_touch. Returns the number of cells put in.
proc trim_clock_leaves {block clock name_patterns cell low high max_cells prefix {skip_masters {}} {low_early -1e9}} {
  # The leaves: the drivers of the nets that reach the clock's registers
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $skip_masters} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  set inserted 0
  dict for {name pins} $leaves {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set match 0
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set before [tcl::mathfunc::max {*}[lmap pin $pins {trim_arrival $pin}]]
    set location [lmap value [$inst getLocation] {to_um $value}]
    set added {}
    for {set step 0} {$step < $max_cells} {incr step} {
      set late [tcl::mathfunc::max {*}[lmap pin $pins {trim_arrival $pin}]]
      set early [tcl::mathfunc::min {*}[lmap pin $pins {trim_early_arrival $pin}]]
      if {$late >= $low && $early >= $low_early} {
        break
      }
      incr inserted
      set cell_name ${prefix}$inserted
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name/A]] -location $location \
        -buffer_name $cell_name -net_name ${cell_name}_net
      set net [[$inst findITerm A] getNet]
      $net setSigType CLOCK
      set new [[$net getFirstOutput] getInst]
      if {[tcl::mathfunc::max {*}[lmap pin $pins {trim_arrival $pin}]] > $high} {
        trim_remove_buffer $block [$new getName]
        incr inserted -1
        break
      }
      lappend added [$new getName]
    }
    if {[llength $added] > 0} {
      puts [format "Clock trim: leaf %s, %d registers from %.1f to %.1f ps at SS with %d cells" $name \
        [llength $pins] $before [tcl::mathfunc::max {*}[lmap pin $pins {trim_arrival $pin}]] [llength $added]]
    }
  }
  return $inserted
}

# Leaves of the register tree whose registers all still come before the low marks once the tree's
# flavours are trimmed get delay cells at their inputs. In the trial on top-route-19's database the
# flavour trim left the strip's leaves of u_packet_bank2 and the rule counters at 535.7 ps at SS,
# their registers' early arrival at FF 282.8 ps, since the late reset synchronizer's leaf shares
# every buffer above them; up to three BUFx2 cells a leaf took the top's earliest register to
# 545.7 ps at SS and 288.4 ps early at FF on the parasitics of the nets that they left alone.
set leaf_cells [trim_clock_leaves $block core_clk {clkbuf_* clock_* delaybuf_* port_leaf_delay*} \
  BUFx2_ASAP7_75t_SL $clock_trim_low $clock_trim_high 3 clock_leaf_lift $partition $clock_trim_low_early]
puts "ECO: $leaf_cells delay cells ahead of the register tree's early leaves"

# Repair slew and capacitance first, with the scan enable free: under its case analysis the resizer
# left the enable's nets alone, and the routed top's scan enable pins of u_byte_bank3's registers
# saw 374 ps of slew at SS against 320 ps (top-route-7). The resizer estimates these nets with its
# wire-load model here (EST-0027), since the session holds extracted parasitics.
# Loads that still miss the slew limit on the routed wires get a buffer of their own (flow/scripts/eco.tcl):
# in top-route-11 six INVx1 at the ingress registers drove u_stage0's vector inputs at 330 ps.
# Then repair setup, then hold at both corners with the scan enable free, so that the shift paths
# are repaired as well, with the kit's delay cells allowed as in the clock stage, then setup again
# where a hold cell took too much of a path. In top-route-7 the routed top missed setup by 20.3 ps
# behind a hold cell that the clock stage had put on a net of fanout 12. Setup repair leaves buffers
# in place: its buffer removal crashed the partition's ECO in stage-route-9 (rsz::Resizer::stitchTrees).
unset_case_analysis [get_ports scan_en]
set split [split_enable_nets $block scan_en $enable_net_loads $enable_split_cell]
puts "ECO: $split buffers on scan enable nets of more than $enable_net_loads loads"
repair_design -verbose
set slew_buffers [buffer_slow_loads $block $slew_limit $slew_buffer_cell 8 slew_fix]
puts "ECO: $slew_buffers buffers before loads whose slew on the routed wires missed $slew_limit ps"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_hold_buffer_percent -verbose} message]} {
  puts "ECO: hold repair stopped early: $message"
}
set_dont_use [get_lib_cells */HB*]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

# Legalize the new cells, take out the routes of the nets that changed, and route those again
# globally from the stored routes. The H-tree's nets keep their laid routes. The detailed route is a
# stage of its own (flow/mat_top/eco_route.tcl), which reads the database written here.
eco_legalize $block $snapshot
set changed [eco_changed_nets $block $snapshot]
set unrouted [eco_unroute_nets $block $changed]
puts "ECO: [llength $changed] nets changed, routes of $unrouted taken out"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
set tree_nets [htree_guides $block]
puts "H-tree: guides of $tree_nets nets replaced"
write_db $build_dir/5_eco_grt.odb
