# mat_stage slew trim on the routed database

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

# The specification's slew limit in ps, and the hold slack in ps that a trimmed driver's loads keep
# at FF
set slew_limit 320
set hold_floor 10

# The ECO's last round buffers the loads that miss the slew limit on the wires that it reads, but it
# routes some nets again after it reads them: a scan flop's output came to 323.3 ps at a NOR2 input
# in stage-route-13's sign-off. This stage gives the driver of each load that still misses the limit
# on the extracted wires a faster threshold voltage (RVT to LVT to SLVT). The flavours of a cell
# share one footprint and one set of pins, so no wire changes, and the final stage writes the views.
asap7_read_views {ss ff}
read_db $build_dir/5_4_markers.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_4_markers.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The input pins over the limit at any corner, and the cell that drives each of them
proc slow_drivers {block limit} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
          lappend slow [format "%s %.1f ps" [get_full_name $pin] $slew]
        }
      }
    }
    if {$driver ne "" && [llength $slow] > 0} {
      dict lappend drivers [$driver getName] {*}$slow
    }
  }
  return $drivers
}

# The worst hold slack at FF of the paths through a cell's outputs
proc driver_hold {name} {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $outputs -path_delay min -corner ff]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst slew in ps at the input pins that a cell drives
proc driven_slew {block name} {
  set worst 0.0
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

set trimmed 0
set left 0
dict for {name pins} [slow_drivers $block $slew_limit] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  puts "Slew: $name ($master) drives [join $pins {, }]"
  set done 0
  foreach {from to} {R L L SL} {
    set master [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_$from" $master]} {
      continue
    }
    set faster [regsub "_$from\$" $master "_$to"]
    replace_cell $name $faster
    set hold [driver_hold $name]
    if {$hold ne "INF" && $hold < $hold_floor} {
      replace_cell $name $master
      puts [format "Slew: %s kept as %s, hold at FF would be %.1f ps as %s" $name $master $hold $faster]
      break
    }
    set slew [driven_slew $block $name]
    puts [format "Slew: %s now %s, hold at FF %s ps, worst slew at its loads %.1f ps" $name $faster $hold $slew]
    if {$slew <= $slew_limit} {
      set done 1
      break
    }
  }
  if {$done} {
    incr trimmed
  } else {
    incr left
  }
}

set after [slow_drivers $block $slew_limit]
puts "Slew: $trimmed drivers given a faster threshold voltage, $left left as they were;\
  [dict size $after] drivers still over $slew_limit ps on the same wires"
dict for {name pins} $after {
  puts "Slew: still over the limit behind $name: [join $pins {, }]"
}
set channel [open $reports/5_5_slew.rpt w]
puts $channel "drivers given a faster threshold voltage $trimmed, left $left, still over $slew_limit ps [dict size $after]"
close $channel
write_db $build_dir/5_5_slew.odb
