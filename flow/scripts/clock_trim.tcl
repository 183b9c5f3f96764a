# Clock arrival trim on a routed design, from its extracted parasitics
#
# The tree stage balances a clock's branches on wires estimated from placement. Once routed, the
# branches drift apart: some come late through the long wires of one half of the tree, and the
# macros' own branches early. The trim works on the late arrivals at SS (rise) that the session
# holds, and on the early ones at FF, and changes only the clock's own delay cells:
#   - a delay cell of the tree (names matching the pad patterns) comes out where a clock pin behind
#     it arrives after the high mark, or arrives early at FF after the early high mark, and every
#     one would still arrive no earlier than the low mark;
#   - a macro clock pin that arrives before the low mark gets delay cells of its own, beside the pin.
# Registers' and macros' clock pins are the sinks; clock gates pass the clock on.

# Arrival at a pin in ps at SS, late and rising
proc trim_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Early arrival at a pin in ps: with the slow and the fast corner loaded, the fast corner's, derated
proc trim_early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# The sinks behind a pin: every register or macro clock pin reached through buffers and clock gates
proc trim_sinks_behind {pin} {
  set found {}
  set frontier [list [get_nets -of_objects $pin]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          if {[get_property $load lib_pin_name] in {A CLK}} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              set output_net [get_nets -quiet -of_objects $output]
              if {$output_net ne ""} {
                lappend next $output_net
              }
            }
          }
        } else {
          lappend found $load
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Global routes of the nets that a removal joined, by net name, as guides. The incremental global
# router routes a changed net of the tree without the clock's layer range: in close-2 the first ECO
# round routed clknet_1_1_0_core_clk on M2 and M3 (234 um, 9.9 kohm against 5.5 kohm on M4 and
# M5), and clock pins behind it came up to 90 ps later. The joined net keeps the guides of both
# nets instead, which meet at the buffer's pins (trim_restore_guides).
set ::trim_guides [dict create]

proc trim_net_guides {net} {
  set name [$net getName]
  if {[dict exists $::trim_guides $name]} {
    return [dict get $::trim_guides $name]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Put back the kept guides of each joined net after the ECO's global route. Returns the number of
# nets.
proc trim_restore_guides {block} {
  set restored 0
  dict for {name guides} $::trim_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested to_term
      set box [odb::Rect]
      $box init $x_min $y_min $x_max $y_max
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $created setIsConnectedToTerm $to_term
    }
    incr restored
  }
  return $restored
}

# Take a buffer out: its loads move to its input's net, and the buffer and its output net go
proc trim_remove_buffer {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set joined [concat [trim_net_guides $input] [trim_net_guides $output]]
  dict unset ::trim_guides [$output getName]
  dict set ::trim_guides [$input getName] $joined
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Trim one clock. pad_patterns name the tree's delay cells that may come out; macro_patterns the
# masters whose clock pins may get delay cells; high and low are the marks in ps. Returns the
# number of cells taken out and put in.
proc trim_clock {block clock pad_patterns macro_patterns lift_cell high low max_lift {high_early 1e9}} {
  # Every sink's late and early arrival, and the shift that the trim has made at each so far
  set arrival [dict create]
  set early [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set arrival [get_full_name $pin] [trim_arrival $pin]
      dict set early [get_full_name $pin] [trim_early_arrival $pin]
    }
  }
  set shift [dict create]
  set early_shift [dict create]
  dict for {pin value} $arrival {
    dict set shift $pin 0.0
    dict set early_shift $pin 0.0
  }
  puts [format "Clock trim: %s, %d clock pins from %.1f to %.1f ps at SS, marks %.1f and %.1f ps" $clock \
    [dict size $arrival] [tcl::mathfunc::min {*}[dict values $arrival]] \
    [tcl::mathfunc::max {*}[dict values $arrival]] $low $high]

  # The delay cells of the tree, each with its own delay and the sinks behind it, latest first
  set pads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $pad_patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in_pin [get_pins $name/A]
    set out_pin [get_pins $name/Y]
    set delay [expr {[trim_arrival $out_pin] - [trim_arrival $in_pin]}]
    set early_delay [expr {[trim_early_arrival $out_pin] - [trim_early_arrival $in_pin]}]
    set sinks [lmap pin [trim_sinks_behind $out_pin] {get_full_name $pin}]
    set sinks [lmap pin $sinks {expr {[dict exists $arrival $pin] ? $pin : [continue]}}]
    if {[llength $sinks] == 0} {
      continue
    }
    lappend pads [list $name $delay $sinks [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $arrival $pin}]] \
      $early_delay]
  }
  set pads [lsort -real -decreasing -index 3 $pads]

  # Take out each delay cell behind which some sink comes after the high mark, where every sink behind
  # it would still come after the low mark without it, as the trim has shifted them so far
  set removed 0
  foreach pad $pads {
    lassign $pad name delay sinks - early_delay
    set now [lmap pin $sinks {expr {[dict get $arrival $pin] + [dict get $shift $pin]}}]
    set earliest [tcl::mathfunc::min {*}$now]
    set latest [tcl::mathfunc::max {*}$now]
    set latest_early [tcl::mathfunc::max {*}[lmap pin $sinks {expr {[dict get $early $pin] + [dict get $early_shift $pin]}}]]
    if {($latest <= $high && $latest_early <= $high_early) || $earliest - $delay < $low} {
      continue
    }
    trim_remove_buffer $block $name
    foreach pin $sinks {
      dict set shift $pin [expr {[dict get $shift $pin] - $delay}]
      dict set early_shift $pin [expr {[dict get $early_shift $pin] - $early_delay}]
    }
    incr removed
    puts [format "Clock trim: %s out (%.1f ps), %d clock pins now %.1f to %.1f ps, early %.1f ps" $name $delay \
      [llength $sinks] [expr {$earliest - $delay}] [expr {$latest - $delay}] [expr {$latest_early - $early_delay}]]
  }

  # Delay each macro clock pin that comes before the low mark, one cell at a time beside the pin,
  # timed again after each
  set lifted 0
  dict for {pin value} $arrival {
    set sink [get_pins $pin]
    set cell [get_cells -of_objects $sink]
    set match 0
    foreach pattern $macro_patterns {
      if {[string match $pattern [get_property $cell ref_name]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $sink lib_pin_name]]
    set box [$iterm getBBox]
    set before [trim_arrival $sink]
    for {set step 0} {$step < $max_lift && [trim_arrival $sink] < $low} {incr step} {
      incr lifted
      insert_buffer -buffer_cell $lift_cell -load_pins [list $sink] \
        -location [list [to_um [$box xCenter]] [to_um [$box yCenter]]] \
        -buffer_name clock_lift_$lifted -net_name clock_lift_${lifted}_net
      [$iterm getNet] setSigType CLOCK
    }
    if {$step > 0} {
      puts [format "Clock trim: %s from %.1f to %.1f ps with %d cells" $pin $before [trim_arrival $sink] $step]
    }
  }
  return [list $removed $lifted]
}

# Threshold voltage trim of a clock tree's buffers, with no wire changed: the kit's flavours of a
# buffer share one footprint. Every buffer whose name matches the patterns, on the clock's network
# and not marked dont_touch,
# first takes the fastest flavour; then, from the leaves up, a buffer behind which some sink comes
# before the low mark, or arrives early at FF before the early low mark, takes the slowest flavour
# that keeps every sink behind it at or before the high mark. flavours lists the kit's suffixes,
# fastest first; the clock pins of skip_masters, such as a hardened partition's, are left out.
# Returns the number of buffers that ended on each flavour.
proc trim_clock_vt {block clock name_patterns flavours low high {skip_masters {}} {low_early -1e9}} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ni $skip_masters} {
      dict set sinks [get_full_name $pin] 1
    }
  }

  # The tree's buffers, each with its depth below the clock's source and the sinks behind it
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(BUF\w+_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> base flavour] \
      || $flavour ni $flavours} {
      continue
    }
    set match 0
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$inst isDoNotTouch] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set behind [lmap pin [trim_sinks_behind [get_pins $name/Y]] {
      set pin [get_full_name $pin]
      expr {[dict exists $sinks $pin] ? $pin : [continue]}
    }]
    if {[llength $behind] == 0} {
      continue
    }
    lappend buffers [list $inst $base $behind]
  }

  # Fastest flavour first
  foreach entry $buffers {
    lassign $entry inst base
    $inst swapMaster [[ord::get_db] findMaster $base[lindex $flavours 0]]
  }
  set arrivals [lmap pin [dict keys $sinks] {trim_arrival [get_pins $pin]}]
  puts [format "Clock trim: %s, %d buffers at %s, %d clock pins from %.1f to %.1f ps at SS, marks %.1f and %.1f ps" \
    $clock [llength $buffers] [lindex $flavours 0] [dict size $sinks] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $low $high]

  # From the leaves up: the fewer sinks behind a buffer, the nearer it stands to them
  set buffers [lsort -integer -index 0 [lmap entry $buffers {list [llength [lindex $entry 2]] {*}$entry}]]
  set counts [dict create]
  foreach entry $buffers {
    lassign $entry size inst base behind
    set pins [lmap pin $behind {get_pins $pin}]
    set times [lmap pin $pins {trim_arrival $pin}]
    set early_times [lmap pin $pins {trim_early_arrival $pin}]
    set chosen [lindex $flavours 0]
    if {[tcl::mathfunc::min {*}$times] < $low || [tcl::mathfunc::min {*}$early_times] < $low_early} {
      foreach flavour [lreverse [lrange $flavours 1 end]] {
        $inst swapMaster [[ord::get_db] findMaster $base$flavour]
        if {[tcl::mathfunc::max {*}[lmap pin $pins {trim_arrival $pin}]] <= $high} {
          set chosen $flavour
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $base[lindex $flavours 0]]
      }
    }
    dict incr counts $chosen
  }
  set arrivals [lmap pin [dict keys $sinks] {trim_arrival [get_pins $pin]}]
  puts [format "Clock trim: %s, flavours %s, clock pins from %.1f to %.1f ps at SS" $clock $counts \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $counts
}
