# Boundary timing of the partition's views against flat timing

# Read one boundaries.rpt of scripts/boundaries.tcl into a dict of boundary -> {setup hold}
proc read_boundaries {file} {
  if {[catch {open $file} channel]} {
    puts "compare_boundaries: cannot read $file"
    exit 1
  }
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^boundary\s+setup_ps\s+hold_ps$} [lindex $lines 0]]} {
    puts "compare_boundaries: $file has no boundary header"
    exit 1
  }
  set result [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(.+?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> name setup hold]} {
      puts "compare_boundaries: $file: cannot parse '$line'"
      exit 1
    }
    dict set result $name [list $setup $hold]
  }
  return $result
}

# Arguments: output file, then pairs of flat and view reports, one pair a session
if {$argc < 3 || $argc % 2 != 1} {
  puts "compare_boundaries: give an output file and pairs of flat and view boundary reports"
  exit 1
}
set rows {}
foreach {flat_file view_file} [lrange $argv 1 end] {
  set session [file tail [file dirname $flat_file]]
  set flat [read_boundaries $flat_file]
  set view [read_boundaries $view_file]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
    puts "compare_boundaries: $flat_file and $view_file list different boundaries"
    exit 1
  }
  dict for {name figures} $flat {
    lassign $figures flat_setup flat_hold
    lassign [dict get $view $name] view_setup view_hold
    lappend rows [format "%-8s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $session $name \
      $view_setup $flat_setup [expr {$view_setup - $flat_setup}] $view_hold $flat_hold [expr {$view_hold - $flat_hold}]]
  }
}
set channel [open [lindex $argv 0] w]
puts $channel [format "%-8s %-22s %9s %9s %9s %9s %9s %9s" session boundary view_setup flat_setup difference view_hold flat_hold difference]
puts $channel [join $rows \n]
close $channel
puts "compare_boundaries: slack in ps, the views' less flat timing's"
set channel [open [lindex $argv 0]]
puts [read $channel]
close $channel
