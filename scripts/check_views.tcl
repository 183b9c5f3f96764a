# Hand-off views read back

source flow/asap7.tcl

set level $::env(CHECK_LEVEL)
set views $::env(CHECK_VIEWS)
set corners {ss tt ff}
set misses 0
puts "check_views: $level views in $views"

# Print one result and count a miss
proc judge {item ok detail} {
  global misses
  if {$ok} {
    puts "check_views: $item: ok ($detail)"
  } else {
    puts "check_views: $item: MISS ($detail)"
    incr misses
  }
}

# Compare pins {name direction} with the netlist's ports, and describe the first differences
proc compare_pins {pins} {
  global ports
  set problems {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend problems "$name is [dict get $pins $name], the port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend problems "pin $name is no port"
    }
  }
  return $problems
}

# Widths of the buses among names {name direction}
proc bus_widths {pins} {
  set widths {}
  foreach name [dict keys $pins] {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr widths $bus
    }
  }
  return $widths
}

proc first_problems {problems} {
  set count [llength $problems]
  return "$count [expr {$count == 1 ? "difference" : "differences"}], first: [join [lrange $problems 0 2] {; }]"
}

# Stop on a missing view
foreach file [concat $views/MANIFEST.tsv $views/$level.v $views/$level.lef \
  [lmap corner $corners {format %s/%s_%s.lib $views $level $corner}] \
  [lmap corner $corners {format %s/%s_%s.spef $views $level $corner}] \
  $views/$level.func.sdc $views/$level.shift.sdc] {
  if {![file readable $file]} {
    puts "check_views: cannot read $file"
    exit 1
  }
}

# Check every file against the manifest, and that the manifest lists every file
set channel [open $views/MANIFEST.tsv]
set rows [split [string trim [read $channel]] \n]
close $channel
if {[lindex $rows 0] ne "file\tbytes\tsha256\trun\tcommit\tmade"} {
  puts "check_views: $views/MANIFEST.tsv has no manifest header"
  exit 1
}
if {[llength $rows] < 2} {
  puts "check_views: $views/MANIFEST.tsv lists no file"
  exit 1
}
set listed {}
set made_by {}
set problems {}
foreach row [lrange $rows 1 end] {
  set fields [split $row \t]
  if {[llength $fields] != 6} {
    puts "check_views: cannot parse manifest row '$row'"
    exit 1
  }
  lassign $fields name bytes sha256 run commit made
  dict set listed $name 1
  dict set made_by "run $run, commit $commit" 1
  if {![file isfile $views/$name]} {
    lappend problems "$name is missing"
  } elseif {[file size $views/$name] != $bytes} {
    lappend problems "$name has [file size $views/$name] bytes, the manifest $bytes"
  } elseif {[lindex [exec sha256sum $views/$name] 0] ne $sha256} {
    lappend problems "$name differs from its checksum"
  }
}
set files [split [string trim [exec find -L $views -type f ! -name MANIFEST.tsv -printf {%P\n}]] \n]
foreach name $files {
  if {![dict exists $listed $name]} {
    lappend problems "$name is not listed"
  }
}
judge manifest [expr {[llength $problems] == 0}] \
  "[dict size $listed] files listed, [llength $files] in the folder, [join [dict keys $made_by] {; }][expr {[llength $problems] ? ", [first_problems $problems]" : ""}]"

# Check that each mode's constraints stand alone
foreach mode {func shift} {
  set channel [open $views/$level.$mode.sdc]
  set text [read $channel]
  close $channel
  set clocks [regexp -all -line {^create_clock } $text]
  set sourced [regexp -all -line {^\s*source\M} $text]
  judge "$mode constraints" [expr {$clocks > 0 && $sourced == 0}] "$clocks clocks, $sourced source lines"
}

# Read the netlist over the cells' LEFs, the partition by its abstract
foreach lef [asap7_lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_PARTITION_LEF)]} {
  read_lef $::env(CHECK_PARTITION_LEF)
}
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set port_buses [bus_widths $ports]
puts "check_views: netlist: [dict size $ports] ports, [dict size $port_buses] buses, [llength [$block getInsts]] instances"

# Check the LEF's signal pins and supply pins
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
set lef_lib [odb::read_lef $lef_db $views/$level.lef]
set master [$lef_lib findMaster $level]
if {$master eq "NULL"} {
  puts "check_views: $views/$level.lef has no macro $level"
  exit 1
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set problems [compare_pins $pins]
judge "LEF pins" [expr {[llength $problems] == 0}] \
  "[dict size $pins] signal pins, [dict size [bus_widths $pins]] buses[expr {[llength $problems] ? ", [first_problems $problems]" : ""}]"
judge "LEF supplies" [expr {"VDD" in $supplies && "VSS" in $supplies}] "supply pins [join $supplies { }]"

# Check each corner's Liberty pins, bus widths as declared and as counted
foreach corner $corners {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    puts "check_views: $views/${level}_$corner.lib has no cell $level"
    exit 1
  }
  set pins {}
  set buses {}
  set lib_supplies {}
  set problems {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus_bit]} {
      continue
    }
    # write_timing_model gives the supply pins as plain inputs without arcs
    if {[$port is_pwr_gnd] || [get_name $port] in $supplies} {
      lappend lib_supplies [get_name $port]
      continue
    }
    if {![$port is_bus]} {
      dict set pins [get_name $port] [string map {bidirect inout} [get_property $port direction]]
      continue
    }
    set width 0
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [get_name $member] [string map {bidirect inout} [get_property $member direction]]
      incr width
    }
    $members finish
    set bus [get_name $port]
    dict set buses $bus $width
    if {![dict exists $port_buses $bus] || [dict get $port_buses $bus] != $width} {
      lappend problems "bus $bus has $width bits"
    }
  }
  foreach bus [dict keys $port_buses] {
    if {![dict exists $buses $bus]} {
      lappend problems "no bus $bus"
    }
  }
  set problems [concat $problems [compare_pins $pins]]
  judge "$corner Liberty pins" [expr {[llength $problems] == 0}] \
    "[dict size $pins] signal pins, [dict size $buses] buses, supply pins [join $lib_supplies { }][expr {[llength $problems] ? ", [first_problems $problems]" : ""}]"
}

# Collect the netlist's nets, without escapes, and those with more than one pin
set nets {}
set joined 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  dict set nets [string map {\\ {}} [$net getName]] $pin_count
  if {$pin_count > 1} {
    incr joined
  }
}

# Check each corner's parasitics against the nets: a D_NET for every net with more than one pin,
# and a net for every D_NET
foreach corner $corners {
  set channel [open $views/${level}_$corner.spef]
  set names {}
  set dnets {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set dnets [string map {\\ {}} $name] 1
    } else {
      set in_map [expr {$line eq "*NAME_MAP"}]
    }
  }
  close $channel
  set problems {}
  dict for {name pin_count} $nets {
    if {$pin_count > 1 && ![dict exists $dnets $name]} {
      lappend problems "no D_NET for $name"
    }
  }
  foreach name [dict keys $dnets] {
    if {![dict exists $nets $name]} {
      lappend problems "D_NET $name is no net"
    }
  }
  judge "$corner parasitics" [expr {[llength $problems] == 0 && [dict size $dnets] > 0}] \
    "[dict size $dnets] D_NETs, $joined nets with more than one pin[expr {[llength $problems] ? ", [first_problems $problems]" : ""}]"
}

if {$misses > 0} {
  puts "check_views: $level: $misses checks missed"
  exit 1
}
puts "check_views: $level: every view matches the netlist"
