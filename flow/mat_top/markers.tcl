# mat_top: route again, in a stage of their own, the nets around the detailed router's markers left
# after the timing ECO
#
# The ECO's marker pass routes only the nets that a marker names, with every other route in place,
# and in top-route-15 it left the M6 short between net2520 and net2522 above u_packet_bank2's
# register file where it stood, as the route stage and the ECO of top-route-8 and top-route-11 had.
# Here the routes of every net whose global route passes within marker_reach um of a marker are
# taken out as well, and the router routes them again from their stored global routes; the reach
# doubles on each of marker_tries tries while markers remain. With no marker, the database passes
# through unchanged.

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
source flow/scripts/eco.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports

set marker_reach 1.0
set marker_tries 3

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

asap7_read_views ss
read_lef $abstract_dir/$partition.lef
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]
asap7_set_routing $top_layer
if {![grt::have_routes]} {
  error "5_eco.odb holds no global routes"
}

set report $reports/5_eco_drc.rpt
set markers [router_markers $report]
set reach $marker_reach
set summary "markers: [llength $markers] after the ECO"
for {set try 1} {[llength $markers] > 0 && $try <= $marker_tries} {incr try} {
  set names [lsort -unique [concat [eco_marked_nets $block $report] [nets_near_markers $block $markers $reach]]]
  set unrouted [eco_unroute_nets $block $names]
  puts "Markers: [llength $markers] left; routes of $unrouted nets within $reach um taken out: $names"
  set report $reports/5_markers_drc_$try.rpt
  detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
  set markers [expr {[detailed_route_num_drvs] > 0 ? [router_markers $report] : {}}]
  append summary ", [llength $markers] after routing $unrouted nets within $reach um again"
  set reach [expr {2 * $reach}]
}
set channel [open $reports/5_markers.rpt w]
puts $channel $summary
close $channel
puts "Markers: $summary"
write_db $build_dir/5_markers.odb
