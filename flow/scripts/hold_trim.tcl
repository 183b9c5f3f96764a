# Hold trim by threshold voltage

# Each register that launches a path whose hold slack at any corner read is below the mark takes the
# next slower flavour of its cell, kept only while the setup slack at its outputs stays at or above
# setup_floor and the hold slack at its own inputs stays at or above the mark. The flavours of a cell
# share one footprint and one set of pins, so no wire changes. A delay cell would need a route, and
# the ECO's detailed route also moves the clock wires beside the nets that it routes: in
# top-route-20 that took 9.6 ps of hold from a scan path at FF (bank_value[104] into
# bank_value[66]), which the repair had left 1.6 ps above its margin. flavours lists the suffixes of
# the masters from fast to slow. Returns the number of cells swapped.
proc trim_hold_launchers {flavours mark setup_floor max_swaps} {
  set swapped 0
  set refused [dict create]
  for {set round 1} {$swapped < $max_swaps} {incr round} {
    # Read the paths' ends first, since a swap frees the path objects
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $mark] {
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      lappend ends [list [get_full_name [get_property $path endpoint]] \
        [expr {[llength $start] == 1 ? [get_full_name $start] : ""}]]
    }
    set changed 0
    foreach end $ends {
      lassign $end endpoint_name name
      set endpoint [get_pins -quiet $endpoint_name]
      if {[llength $endpoint] != 1 || [catch {get_property $endpoint slack_min} slack] \
            || $slack eq "" || $slack eq "INF" || $slack >= $mark} {
        continue
      }

      # Skip ports, macros and cells without a slower flavour
      if {$name eq "" || [dict exists $refused $name]} {
        continue
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set slower ""
      for {set index 0} {$index < [llength $flavours] - 1} {incr index} {
        set suffix [lindex $flavours $index]
        if {[string match *_$suffix $master]} {
          set slower [string range $master 0 end-[string length $suffix]][lindex $flavours [expr {$index + 1}]]
        }
      }
      if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
        dict set refused $name 1
        continue
      }

      # Swap, and swap back where setup or the cell's own hold would suffer
      replace_cell $name $slower
      set keep 1
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup < $setup_floor} {
          set keep 0
        }
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < $mark && ![get_property $pin is_register_clock]} {
          set keep 0
        }
      }
      if {!$keep} {
        replace_cell $name $master
        dict set refused $name 1
        continue
      }
      incr swapped
      incr changed
      puts [format "Hold trim: %s %s to %s, hold at %s %.2f to %.2f ps" $name $master $slower \
        $endpoint_name $slack [get_property $endpoint slack_min]]
      if {$swapped >= $max_swaps} {
        break
      }
    }
    puts "Hold trim: round $round, [llength $ends] endpoints below $mark ps, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Capture leaves behind a partition. A path that a partition launches cannot be slowed at the top,
# and the partition's views read its hold later than flat timing does: at the egress column of
# top-route-21 the top read +3.3 ps at SS and flat timing -2.1 ps on the same register. Each leaf
# buffer whose registers still have less than the mark on such a path takes the next faster flavour,
# kept only while the setup slack at its registers' data inputs stays at or above setup_floor and the
# hold slack through their outputs at or above hold_floor. macro is the partition's master. Returns
# the number of cells swapped.
proc trim_hold_capture_leaves {flavours macro mark setup_floor hold_floor max_swaps} {
  set swapped 0
  set refused [dict create]
  for {set round 1} {$swapped < $max_swaps} {incr round} {
    # Collect the leaves first, since a swap frees the path objects
    set leaves {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $mark] {
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {[llength $start] != 1 || [get_property $start ref_name] ne $macro} {
        continue
      }
      set register [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {[llength $register] != 1} {
        continue
      }
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
          if {[llength $driver] == 1} {
            lappend leaves [get_full_name [get_cells -of_objects $driver]]
          }
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $leaves] {
      if {[dict exists $refused $name]} {
        continue
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set faster ""
      for {set index 1} {$index < [llength $flavours]} {incr index} {
        set suffix [lindex $flavours $index]
        if {[string match *_$suffix $master]} {
          set faster [string range $master 0 end-[string length $suffix]][lindex $flavours [expr {$index - 1}]]
        }
      }
      if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
        dict set refused $name 1
        continue
      }

      # The leaf's registers, their data inputs and their outputs
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set inputs {}
      set outputs {}
      foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        set register [get_cells -of_objects $sink]
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
          if {![get_property $pin is_register_clock]} {
            lappend inputs $pin
          }
        }
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
          lappend outputs $pin
        }
      }
      set floor $hold_floor
      foreach pin $outputs {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < $floor} {
          set floor $hold
        }
      }

      # Swap, and swap back where setup or hold downstream would suffer. The clocks are propagated
      # again after each swap of a clock buffer, since the incremental update left stale slacks
      # (a worst setup slack of -1,026 ps where the paths read +7.1 ps).
      replace_cell $name $faster
      set_propagated_clock [all_clocks]
      set keep 1
      foreach pin $inputs {
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup < $setup_floor} {
          set keep 0
        }
      }
      foreach pin $outputs {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < $floor} {
          set keep 0
        }
      }
      if {!$keep} {
        replace_cell $name $master
        set_propagated_clock [all_clocks]
        dict set refused $name 1
        continue
      }
      incr swapped
      incr changed
      puts "Hold trim: leaf $name $master to $faster, [llength $outputs] register outputs"
      if {$swapped >= $max_swaps} {
        break
      }
    }
    puts "Hold trim: round $round, [llength [lsort -unique $leaves]] capture leaves behind $macro under $mark ps, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
