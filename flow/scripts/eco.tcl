# Timing ECO on a routed design: hold summary and hold delay before the outputs

# Worst hold slack and total negative hold slack over the corners loaded, appended to a report
proc report_hold_summary {file stage} {
  set worst [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd min]
  set line [format "%s: hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  puts "Timing: $line"
  set channel [open $file a]
  puts $channel $line
  close $channel
}

# Hold delay before the outputs. repair_timing -hold leaves a miss at an output port standing when
# the port's net runs from the output buffer to the pin (stage-route-5: -7.1 ps at vec_out_data[367]
# after the repair). This procedure gives each output that matches the pattern and misses the
# margin at any corner read a chain of delay cells on the input of the cell that drives it, one cell
# a round, until its hold slack reaches the margin or the chain has max_cells cells. A port whose
# setup slack is below setup_reserve gets no cell, since the cell would turn its hold miss into a
# setup miss. It times on whatever parasitics are loaded and estimates none, so that it serves a
# routed design. Returns the number of cells inserted.
proc delay_before_outputs {block port_pattern cell margin max_cells prefix {setup_reserve -1e9}} {
  set ports [get_ports -filter "direction == output" $port_pattern]
  if {[llength $ports] == 0} {
    error "no output ports match $port_pattern"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inserted 0
  for {set round 1} {$round <= $max_cells} {incr round} {
    # A port has no slack property, so read it at the output of the cell that drives the port's
    # net, through which only the port's paths run
    set short {}
    set held 0
    foreach port $ports {
      set driver [port_driver $block [get_full_name $port]]
      set pin [get_pins [lindex $driver 0]/[lindex $driver 1]]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup >= $setup_reserve} {
          lappend short $driver
        } else {
          incr held
        }
      }
    }
    puts [format "Hold before outputs: round %d, %d of %d ports below %.1f ps, and %d more with less than %.1f ps of setup slack left as they are" \
      $round [llength $short] [llength $ports] $margin $held $setup_reserve]
    if {[llength $short] == 0} {
      break
    }
    foreach driver $short {
      lassign $driver inst_name - input_name
      set inst [$block findInst $inst_name]
      set box [$inst getBBox]
      # Beside the driving cell, on its west side, away from the pins on the east edge
      set x [to_um [expr {max([$box xMin] - [$master getWidth] * $round, 0)}]]
      set y [to_um [$box yMin]]
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $inst_name/$input_name]] -location [list $x $y] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    }
  }
  return $inserted
}

# The buffer that drives an output port's net: its name, its output pin and its input pin
proc port_driver {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "output $port_name has no net"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
        error "output $port_name is driven by [$inst getName], which is no buffer"
      }
      return [list [$inst getName] [[$iterm getMTerm] getName] [[[lindex $inputs 0] getMTerm] getName]]
    }
  }
  error "output $port_name has no driving cell"
}

# Incremental rerouting after an ECO. Routing every net afresh after a repair moved the timing that
# the repair had met: the partition's ECO met setup at +0.4 ps on the extracted wires and came out
# at -42.0 ps once every net had been routed again (stage-route-8), and the top's register clock
# tree, routed again, moved a strip register's clock by 23 ps and its hold from +10.2 ps to -15.4
# ps (top-route-10). So the ECO keeps the stored global routes and the wires of every net that it
# did not change, and routes only the changed nets again.

# The connectivity of every signal net and the master, place and orientation of every cell, before
# an ECO changes them
proc eco_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_state $inst]
  }
  return [list $nets $insts]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The signal nets that an ECO changed since the snapshot: new nets, nets whose pins changed, and the
# nets of every cell that is new, resized, moved or turned
proc eco_changed_nets {block snapshot} {
  lassign $snapshot nets insts
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [eco_inst_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# Take out the detailed routes of the given nets, so that the detailed router routes them again
# from their global routes. Returns the number of routes taken out.
proc eco_unroute_nets {block names} {
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return $unrouted
}

# Hold at the outputs by the threshold voltage of the cell that drives each port: a port whose hold
# slack at any corner read is below the margin gets the next slower flavour of its driving buffer,
# kept only while its setup slack stays at or above setup_floor. A BUFx2 delay cell on each short
# output, as delay_before_outputs puts, costs about 34 ps at SS, and on stage-route-8 it turned a
# hold miss of 4.7 ps at FF into setup misses of up to 21.3 ps at 427 outputs. flavours lists the
# masters from fast to slow. Returns the number of cells swapped.
proc slow_output_drivers {block port_pattern flavours margin setup_floor} {
  set swapped 0
  foreach port [get_ports -filter "direction == output" $port_pattern] {
    set driver [port_driver $block [get_full_name $port]]
    lassign $driver inst_name output_name
    set pin [get_pins $inst_name/$output_name]
    set inst [$block findInst $inst_name]
    while {1} {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold eq "INF" || $hold >= $margin} {
        break
      }
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $flavours $master]
      if {$index < 0 || $index == [llength $flavours] - 1} {
        break
      }
      set slower [lindex $flavours [expr {$index + 1}]]
      replace_cell $inst_name $slower
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup ne "INF" && $setup < $setup_floor} {
        replace_cell $inst_name $master
        break
      }
      incr swapped
    }
  }
  return $swapped
}

# Legalize the cells that an ECO added or resized, with every other cell held where it stands. Left
# free, the legalizer moved cells all over the routed top to make room for its 1,189 new cells, and
# 18,049 of its nets would have been routed again, the register clock tree's among them.
proc eco_legalize {block snapshot} {
  lassign $snapshot nets insts
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name] \
          && [dict get $insts $name] eq [eco_inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "ECO: [llength $held] cells held in place while the new and resized cells are legalized"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route in detail the nets whose routes were taken out, in a stage of its own that reads the database
# written after the incremental global route. The detailed router can stop on a pin that has no
# access point left between the routes that it keeps (DRT-1231: at a scan enable pin of the
# partition's u_match_delay in stage-route-9, at a counter register's D pin of u_byte_bank0 in
# top-route-13). Run again in the same session after such a stop, it stalled at 382 markers that
# did not move in 40 rounds (top-route-13), so the stage records the pin in pins_file and exits with
# code 3, and the Makefile runs it again in a new process. Each run first takes out the routes of
# every net with a pin on a cell within radius um of each pin recorded so far
# (eco_prepare_route); from max_pins recorded stops on, it takes out the routes of every net, which
# are then routed again from their stored global routes.

# The pins recorded in pins_file, one a line
proc eco_access_pins {pins_file} {
  if {![file exists $pins_file]} {
    return {}
  }
  set channel [open $pins_file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $pins {}]
}

# Take out the routes of the nets around each recorded pin, or of every net from max_pins pins on.
# Returns the number of routes taken out.
proc eco_prepare_route {block pins_file radius max_pins} {
  set pins [eco_access_pins $pins_file]
  if {[llength $pins] == 0} {
    return 0
  }
  if {[llength $pins] >= $max_pins} {
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "ECO: the detailed route stopped at [llength $pins] pins ($pins); the routes of every net taken out ($unrouted)"
    return $unrouted
  }
  set reach [to_dbu $radius]
  set names {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no cell for the recorded pin $pin"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  set unrouted [eco_unroute_nets $block [lsort -unique $names]]
  puts "ECO: routes of $unrouted nets within $radius um of the pins of earlier stops taken out: $pins"
  return $unrouted
}

# The signal nets that have no route and more than one pin: the nets that the detailed router routes
proc eco_unrouted_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Route in detail. On a stop at a pin without access point (DRT-1231 in this run's log), record the
# pin and end the stage with code 3, so that it runs again in a new process. A pin that stops the
# route again is recorded again, which brings the next run nearer to routing every net; a stop after
# that, or any other failure, is an error.
proc eco_detailed_route {log_file pins_file max_pins args} {
  if {![catch {detailed_route {*}$args} message]} {
    return
  }
  set pins {}
  if {[file exists $log_file]} {
    set channel [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
  }
  if {[llength $pins] == 0 || [llength [eco_access_pins $pins_file]] >= $max_pins} {
    error "ECO: the detailed route stopped: $message"
  }
  set pin [lindex $pins end]
  set channel [open $pins_file a]
  puts $channel $pin
  close $channel
  puts "ECO: the detailed route stopped at $pin ($message); the stage runs again in a new process"
  exit 3
}

# The signal nets that a detailed router's marker report names, as in "srcs: net:A net:B"
proc eco_marked_nets {block report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Buffer the loads whose input slew misses the limit, on the routed wires that the session has read.
# repair_design judges its buffers on estimated wires, and on the routed partition it left the scan
# enable of lookup[9]'s bitmap registers at 411.6 ps against 320 ps (stage-route-9): 28 loads in one
# column, 40 um from their BUFx16f. Per net, the slow loads go to one new buffer: at their centre
# where the net has min_loads loads or more, else beside the driver, which then drives only the
# buffer. Nets of clock pins are left to the tree. Returns the number of buffers inserted.
proc buffer_slow_loads {block limit cell min_loads prefix} {
  set inserted 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set slow {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
        set slow {}
        break
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend slow $iterm
      }
    }
    if {[llength $slow] > 0} {
      lappend candidates [list $driver $loads $slow]
    }
  }
  foreach candidate $candidates {
    lassign $candidate driver loads slow
    if {[llength $loads] >= $min_loads} {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $slow {[$iterm getBBox] xCenter}]] / [llength $slow]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $slow {[$iterm getBBox] yCenter}]] / [llength $slow]}]
      set pins [lmap iterm $slow {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    } else {
      set box [[$driver getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    }
    set name ${prefix}_[incr inserted]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [to_um $x] [to_um $y]] \
      -buffer_name $name -net_name ${name}_net
  }
  return $inserted
}

# The markers of a detailed router's report: {layer x0 y0 x1 y1} in um
proc router_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $layer $x0 $y0 $x1 $y1]
  }
  return $markers
}

# The routed signal nets whose global route passes within reach um of a marker
proc nets_near_markers {block markers reach} {
  set boxes [lmap marker $markers {
    lassign $marker - x0 y0 x1 y1
    list [to_dbu [expr {$x0 - $reach}]] [to_dbu [expr {$y0 - $reach}]] \
      [to_dbu [expr {$x1 + $reach}]] [to_dbu [expr {$y1 + $reach}]]
  }]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach near_box $boxes {
        lassign $near_box x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Route again the nets around the markers in the detailed router's report: the nets that a marker
# names and every net whose global route passes within reach um of one, the reach doubling on each
# of tries tries while markers remain. Returns a summary line.
proc route_markers_again {block report prefix reach tries iterations} {
  set markers [router_markers $report]
  set summary "markers: [llength $markers] after the ECO"
  for {set try 1} {[llength $markers] > 0 && $try <= $tries} {incr try} {
    set names [lsort -unique [concat [eco_marked_nets $block $report] [nets_near_markers $block $markers $reach]]]
    set unrouted [eco_unroute_nets $block $names]
    puts "Markers: [llength $markers] left; routes of $unrouted nets within $reach um taken out: $names"
    set report ${prefix}_$try.rpt
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    set markers [expr {[detailed_route_num_drvs] > 0 ? [router_markers $report] : {}}]
    append summary ", [llength $markers] after routing $unrouted nets within $reach um again"
    set reach [expr {2 * $reach}]
  }
  return $summary
}
