# mat_top floorplan

source flow/asap7.tcl
source flow/mat_top/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)

# Read the netlist with the partition's abstract
asap7_read_views ss
read_lef $abstract_dir/$partition.lef
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Find the partitions and the counter register files
set stages [lsort -dictionary [macro_names $partition]]
set regfiles [lsort -dictionary [macro_names $counter_master]]
if {[llength $stages] != 4 || [llength $regfiles] != 8} {
  error "expected 4 partitions and 8 counter register files, found [llength $stages] and [llength $regfiles]"
}
set stage_master [$db findMaster $partition]
set stage_width [to_um [$stage_master getWidth]]
set stage_height [to_um [$stage_master getHeight]]
set regfile_master [$db findMaster $counter_master]
set regfile_width [to_um [$regfile_master getWidth]]
set regfile_height [to_um [$regfile_master getHeight]]
puts [format "Partition %.3f x %.3f um, register file %.3f x %.3f um" $stage_width $stage_height $regfile_width $regfile_height]

# Centre of a group of partition pins, in the partition's own coordinates
proc stage_pin_centre {pattern axis} {
  global stage_master
  set sum 0.0
  set count 0
  foreach mterm [$stage_master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ($axis eq "x" ? [$box xCenter] : [$box yCenter])}]
    incr count
  }
  if {$count == 0} {
    error "$::partition has no pin $pattern"
  }
  return [to_um [expr {$sum / $count}]]
}

# Partition pin names matching a pattern, buses in bit order
proc stage_pin_names {pattern} {
  global stage_master
  set names {}
  foreach mterm [$stage_master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      lappend names [$mterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Height of one partition pin, in the partition's own coordinates
proc stage_pin_y {name} {
  global stage_master
  set mterm [$stage_master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "$::partition has no pin $name"
  }
  return [to_um [[$mterm getBBox] yCenter]]
}

# Size the die from the partition's outline. Columns and channels are whole multiples of 0.432 um
# and heights of 2.16 um, so that every partition lands on the site, row and M3 to M5 track grids
# and its pins line up with the top's tracks.
if {abs($stage_width - [snap_up $stage_width 0.432]) > 1e-6 || abs($stage_height - [snap_up $stage_height 2.16]) > 1e-6} {
  error "partition outline $stage_width x $stage_height um is off the 0.432 by 2.16 um grid"
}
set west [snap_up $west_column 0.432]
set east [snap_up $east_column 0.432]
set gap [snap_down $channel 0.432]
set die_width [expr {$west + 4 * $stage_width + 3 * $gap + $east}]
set strip_height [snap_up [expr {$regfile_height + 2 * $macro_halo + $counter_band}] 2.16]
set stage_y $south_margin
set stage_top [expr {$stage_y + $stage_height}]
set core_top [expr {$stage_top + $strip_height}]
set die_height [expr {$core_top + $north_margin}]
puts [format "Die %.3f x %.3f um: columns %.3f and %.3f um, channels %.3f um, north strip %.3f um" \
  $die_width $die_height $west $east $gap $strip_height]

# Hold the outline that chip integration holds, fixed at RTL freeze
if {abs($die_width - $outline_width) > 1e-6 || abs($die_height - $outline_height) > 1e-6} {
  error [format "die %.3f x %.3f um is not the fixed outline %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]
}
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $stage_y $die_width $core_top" -site $site
asap7_make_tracks

# Place the partitions in a row from west to east, all unrotated
set stage_x {}
foreach name $stages {
  set index [lsearch -exact $stages $name]
  set x [expr {$west + $index * ($stage_width + $gap)}]
  lappend stage_x $x
  place_macro -macro_name $name -location "$x $stage_y" -orientation R0 -exact
}

# Keep rows only in the columns and in the north strip. Beside the partitions a row keeps its west
# and east ends, and the channels and the partitions get no row at all.
set column_rows 0
set strip_rows 0
foreach row [$block getRows] {
  set y [to_um [lindex [$row getOrigin] 1]]
  set orient [$row getOrient]
  set site_master [$row getSite]
  set site_width [to_um [$site_master getWidth]]
  set name [$row getName]
  odb::dbRow_destroy $row
  if {$y + 0.27 <= $stage_top + $macro_halo} {
    set west_sites [expr {int(round(($west - $macro_halo) / $site_width))}]
    set east_start [expr {$die_width - $east + $macro_halo}]
    set east_sites [expr {int(round(($die_width - $east_start) / $site_width))}]
    odb::dbRow_create $block ${name}_west $site_master 0 [to_dbu $y] $orient HORIZONTAL $west_sites [$site_master getWidth]
    odb::dbRow_create $block ${name}_east $site_master [to_dbu $east_start] [to_dbu $y] $orient HORIZONTAL $east_sites [$site_master getWidth]
    incr column_rows 2
  } else {
    set sites [expr {int(round($die_width / $site_width))}]
    odb::dbRow_create $block $name $site_master 0 [to_dbu $y] $orient HORIZONTAL $sites [$site_master getWidth]
    incr strip_rows
  }
}
puts "Rows: $column_rows in the columns, $strip_rows in the north strip"

# Block the channels, which carry only wires
foreach index {0 1 2} {
  set x [expr {[lindex $stage_x $index] + $stage_width}]
  create_blockage -region [list $x $stage_y [expr {$x + $gap}] $stage_top]
}

# Place each stage's register files flush with the north edge of the core, above the stage's match
# pins and facing each other across a gap that holds the counter logic. The packet bank is
# mirrored, so that its pins face east toward the byte bank.
set match_x [stage_pin_centre match_* x]
set regfile_y [expr {$core_top - $regfile_height}]
foreach name $regfiles {
  if {![regexp {u_(packet|byte)_bank([0-9]+)\.} $name -> kind index]} {
    error "register file $name belongs to no counter bank"
  }
  set centre [expr {[lindex $stage_x $index] + $match_x}]
  if {$kind eq "packet"} {
    set x [snap_down [expr {$centre - $counter_gap / 2 - $regfile_width}] 0.432]
    place_macro -macro_name $name -location "$x $regfile_y" -orientation MY -exact
  } else {
    set x [snap_up [expr {$centre + $counter_gap / 2}] 0.432]
    place_macro -macro_name $name -location "$x $regfile_y" -orientation R0 -exact
  }
}

# Fix the macros and give each its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Header pins on M4 at the heights of the partitions' vector pins, so that the vector runs straight
# from the west edge through every channel to the east edge
proc place_pins_at {names edge layer heights} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set x [to_um [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
  foreach name $names y $heights {
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size "0.2 $width" -force_to_die_boundary
  }
}

set header_in [concat [port_names hdr_in_data*] hdr_in_valid]
set header_out [concat [port_names hdr_out_data*] hdr_out_valid]
set heights_in {}
foreach name [concat [stage_pin_names vec_in_data*] vec_in_valid] {
  lappend heights_in [expr {$stage_y + [stage_pin_y $name]}]
}
set heights_out {}
foreach name [concat [stage_pin_names vec_out_data*] vec_out_valid] {
  lappend heights_out [expr {$stage_y + [stage_pin_y $name]}]
}
if {[llength $header_in] != [llength $heights_in] || [llength $header_out] != [llength $heights_out]} {
  error "header ports and partition vector pins differ in number"
}
place_pins_at $header_in west $pin_layer_horizontal $heights_in
place_pins_at $header_out east $pin_layer_horizontal $heights_out

# Ring out on the east edge in line with the last stage's ring pins, ring in on the west edge at the
# height of the north strip, which holds the top node
set ring_outputs [concat ring_out_valid ring_out_first ring_out_last [port_names ring_out_data*]]
set ring_heights {}
foreach name [concat ring_out_valid ring_out_first ring_out_last [stage_pin_names ring_out_data*]] {
  lappend ring_heights [expr {$stage_y + [stage_pin_y $name]}]
}
place_pins_at $ring_outputs east $pin_layer_horizontal $ring_heights
set ring_inputs [concat ring_in_valid ring_in_first ring_in_last [port_names ring_in_data*]]
set ring_in_bottom [snap_track [expr {$stage_top + $macro_halo + 2.0}] 0.012 0.048]
place_edge_pins $ring_inputs west $pin_layer_horizontal $ring_in_bottom $edge_pin_pitch

# Core clock on M7 above the middle channel, where the H-tree's root stands. The ring clock and the
# resets sit beside it on M3, clear of the M5 straps.
set middle [expr {[lindex $stage_x 2] - $gap / 2}]
set clock_x [snap_track $middle 0.016 0.064]
place_pin -pin_name core_clk -layer M7 -location "$clock_x $die_height" -pin_size {0.032 0.4} -force_to_die_boundary
set north_pins {core_rst_n ring_rst_n ring_clk}
set north_start [snap_track [expr {$middle - 2.0 - [llength $north_pins] * $edge_pin_pitch}] 0.009 0.036]
place_edge_pins $north_pins north M3 $north_start $edge_pin_pitch

# Scan inputs and enable at the foot of the west column, where every chain starts and ends, and
# scan outputs below the last stage's scan pins
set scan_x [stage_pin_centre scan_* x]
set scan_inputs [concat scan_en [port_names scan_in*]]
set scan_outputs [port_names scan_out*]
set first_scan [expr {($west - $macro_halo - [llength $scan_inputs] * $edge_pin_pitch) / 2}]
set last_scan [expr {[lindex $stage_x 3] + $scan_x - [llength $scan_outputs] * $edge_pin_pitch / 2}]
place_edge_pins $scan_inputs south M3 [snap_track $first_scan 0.009 0.036] $edge_pin_pitch
place_edge_pins $scan_outputs south M3 [snap_track $last_scan 0.009 0.036] $edge_pin_pitch

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Insert taps and end caps. Rows already stop short of the partitions, so only the register files
# cut them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the macros and report
check_macros $block
report_utilization $block
write_db $build_dir/2_floorplan.odb
