# mat_stage port timing trim at each corner alone

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports
set step $::env(PORTS_STEP)

# The sign-off times each corner in a session of its own. With SS and FF loaded together, the port
# budgets' reference register reads about 8 ps later at SS than in a session of SS alone, so close-4's
# ECO left the outputs at +3.0 ps where the sign-off found -2.3 ps at 54 of them. This stage times
# setup at SS alone and gives the cells on each output path under its margin a faster threshold
# voltage (RVT to LVT to SLVT). Its second step times hold at FF alone and puts back the cells of
# any output that falls under the hold floor. The flavours of a cell share one footprint and one set
# of pins, so no wire changes, and the final stage extracts and writes the views.
set setup_margin 4.0
set hold_floor 3.0
set swaps_file $build_dir/5_6_ports_swaps.txt

# Read one corner with the routed wires
proc read_corner {corner db} {
  global build_dir top_layer
  asap7_read_views $corner
  read_db $db
  asap7_set_routing $top_layer
  read_spef $build_dir/5_4_markers.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
}

# Worst slack in ps at a port, max or min
proc port_slack {port delay} {
  set paths [find_timing_paths -to $port -path_delay $delay]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# The cells of the worst setup path to a port that a faster flavour can speed up, from the launching
# register on, slowest first
proc path_cells {port} {
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set previous $arrival
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {_ASAP7_75t_(R|L)$} $master] || $previous eq ""} {
      set previous $arrival
      continue
    }
    lappend cells [list [expr {$arrival - $previous}] $name]
    set previous $arrival
  }
  return [lmap entry [lsort -real -decreasing -index 0 $cells] {lindex $entry 1}]
}

# Give a cell the next faster flavour; returns the new master or "" if it has none
proc speed_up {name} {
  set master [get_property [get_cells $name] ref_name]
  foreach {from to} {R L L SL} {
    if {[string match "*_ASAP7_75t_$from" $master]} {
      set faster [regsub "_$from\$" $master "_$to"]
      replace_cell $name $faster
      return $faster
    }
  }
  return ""
}

if {$step eq "setup"} {
  read_corner ss $build_dir/5_5_slew.odb
  set outputs [get_ports -filter "direction == output" *]
  set channel [open $swaps_file w]
  set trimmed 0
  set left {}
  foreach port $outputs {
    set slack [port_slack $port max]
    if {$slack eq "INF" || $slack >= $setup_margin} {
      continue
    }
    set start $slack
    set name [get_full_name $port]
    foreach cell [path_cells $port] {
      while {$slack < $setup_margin} {
        set master [get_property [get_cells $cell] ref_name]
        if {[speed_up $cell] eq ""} {
          break
        }
        puts $channel [list $name $cell $master]
        set slack [port_slack $port max]
      }
      if {$slack >= $setup_margin} {
        break
      }
    }
    if {$slack >= $setup_margin} {
      incr trimmed
    } else {
      lappend left $name
    }
    puts [format "Ports: %s setup %.1f ps to %.1f ps at SS" $name $start $slack]
  }
  close $channel
  set line [format "setup at SS alone: %d outputs trimmed to %.1f ps, %d left under it (%s); worst setup %.1f ps" \
    $trimmed $setup_margin [llength $left] [join $left " "] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts "Ports: $line"
  set channel [open $reports/5_6_ports.rpt w]
  puts $channel $line
  close $channel
  write_db $build_dir/5_6_ports_setup.odb
} else {
  read_corner ff $build_dir/5_6_ports_setup.odb

  # Put back the cells of each trimmed output whose hold falls under the floor at FF
  set channel [open $swaps_file]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  set restored {}
  foreach port [lsort -unique [lmap swap $swaps {lindex $swap 0}]] {
    set slack [port_slack [get_ports $port] min]
    if {$slack eq "INF" || $slack >= $hold_floor} {
      continue
    }
    foreach swap [lreverse $swaps] {
      lassign $swap name cell master
      if {$name eq $port} {
        replace_cell $cell $master
      }
    }
    lappend restored [format "%s (%.1f ps)" $port $slack]
  }
  set line [format "hold at FF alone: %d trimmed outputs put back (%s); worst hold %.1f ps" \
    [llength $restored] [join $restored ", "] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "Ports: $line"
  set channel [open $reports/5_6_ports.rpt a]
  puts $channel $line
  close $channel
  write_db $build_dir/5_6_ports.odb
}
