# H-tree tap trim: threshold voltages of the two branch buffers, for the ECO (flow/mat_top/eco.tcl)
# and the tap trim stage (flow/mat_top/taps.tcl)

# Late arrival of the rising clock edge at a pin at one corner, in ps
proc clock_arrival_at {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner: $text"
  }
  return $late
}

# Spread of the tap arrivals at one corner, in ps
proc tap_spread {taps corner} {
  set arrivals {}
  foreach pin $taps {
    lappend arrivals [clock_arrival_at $pin $corner]
  }
  return [list [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $arrivals]
}

# Swap a buffer to a flavour, with its dont-touch mark lifted for the swap
proc set_flavour {block name flavour} {
  set inst [$block findInst $name]
  set master_name [regsub {_[A-Z]+$} [[$inst getMaster] getName] "_$flavour"]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

# Try every pair of flavours for the two branch buffers; keep the pair with the smallest tap spread
# at the worse corner, and the pair as laid where it is no worse. Returns the kept pair.
proc trim_taps {block taps branch_buffers flavours report} {
  set original {}
  foreach name $branch_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no H-tree branch buffer $name"
    }
    lappend original [regsub {^.*_} [[$inst getMaster] getName] ""]
  }

  # Try every pair of flavours; keep the pair with the smallest spread at the worse corner, and the
  # pair as laid where it is no worse
  set channel [open $report w]
  set best {}
  foreach west $flavours {
    foreach east $flavours {
      set_flavour $block [lindex $branch_buffers 0] $west
      set_flavour $block [lindex $branch_buffers 1] $east
      lassign [tap_spread $taps ss] spread_ss arrivals_ss
      lassign [tap_spread $taps ff] spread_ff arrivals_ff
      set worst [expr {max($spread_ss, $spread_ff)}]
      set line [format "west %s east %s: SS taps %s ps, spread %.1f ps; FF taps %s ps, spread %.1f ps" $west $east \
        [join [lmap value $arrivals_ss {format %.1f $value}] " "] $spread_ss \
        [join [lmap value $arrivals_ff {format %.1f $value}] " "] $spread_ff]
      puts "Taps: $line"
      puts $channel $line
      set as_laid [expr {[list $west $east] eq $original}]
      if {$best eq "" || $worst < [lindex $best 0] - 1e-6 || ($as_laid && $worst <= [lindex $best 0] + 1e-6)} {
        set best [list $worst $west $east]
      }
    }
  }
  lassign $best worst west east
  set_flavour $block [lindex $branch_buffers 0] $west
  set_flavour $block [lindex $branch_buffers 1] $east
  set line [format "kept: west %s east %s (as laid: west %s east %s), tap spread %.1f ps at the worse corner" \
    $west $east {*}$original $worst]
  puts "Taps: $line"
  puts $channel $line
  close $channel
  return [list $west $east]
}
