# Timing across the partitions' boundaries

# Write the worst setup and hold slack across each boundary of the partitions (west to east in
# partitions) to out_dir/boundaries.rpt, and each one's worst paths to a report of its own. With
# the partitions as timing views, a path into a partition ends at its pin, so it is found by -to.
proc report_boundaries {out_dir partitions views} {
  set first [lindex $partitions 0]
  set last [lindex $partitions end]
  set boundaries [list ingress in [list $first/vec_in_*]]
  foreach partition [lrange $partitions 0 end-1] next [lrange $partitions 1 end] {
    lappend boundaries "$partition to $next" in [list $next/vec_in_*]
  }
  lappend boundaries egress out [list $last/vec_out_*]
  lappend boundaries counters out [lmap partition $partitions {format %s/match_* $partition}]

  set channel [open $out_dir/boundaries.rpt w]
  puts $channel [format "%-22s %10s %10s" boundary setup_ps hold_ps]
  foreach {name side patterns} $boundaries {
    set pins [get_pins $patterns]
    set option [expr {$views && $side eq "in" ? "-to" : "-through"}]
    set slacks {}
    set file [string map {" " _} $name]
    foreach delay {max min} check {setup hold} {
      # Take the slack at once, since the next search frees the path.
      set path [lindex [find_timing_paths -path_delay $delay $option $pins] 0]
      if {$path eq ""} {
        close $channel
        error "no $check path crosses $name"
      }
      lappend slacks [sta::time_sta_ui [$path slack]]
      report_checks -path_delay $delay $option $pins -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/boundary_${file}_$check.rpt
    }
    puts $channel [format "%-22s %10.1f %10.1f" $name {*}$slacks]
  }
  close $channel
}

# Write the worst setup and hold paths that each clock captures
proc report_clock_paths {out_dir} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -path_delay max -to $clock -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/clock_${name}_setup.rpt
    report_checks -path_delay min -to $clock -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/clock_${name}_hold.rpt
  }
}
