# mat_stage floorplan

source flow/asap7.tcl
source flow/mat_stage/config.tcl
source flow/scripts/common.tcl
set_thread_count $::env(THREADS)

# Read the netlist
asap7_read_views ss
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Count the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the macros
set lookup_rams [lsort -dictionary [macro_names $lookup_master]]
set action_rams [macro_names $action_master]
set lookup_count [llength $lookup_rams]
if {$lookup_count < 2 || [llength $action_rams] != 1} {
  error "expected lookup SRAMs and one action SRAM, found $lookup_count and [llength $action_rams]"
}
set ram_master [[ord::get_db] findMaster $lookup_master]
set ram_width [to_um [$ram_master getWidth]]
set ram_height [to_um [$ram_master getHeight]]

# Find the narrowest core that holds the north row: its pairs with their channels, and an odd
# SRAM with a channel of its own
set north_count [expr {($lookup_count + 1) / 2}]
set row_width [expr {$north_count * $ram_width + ($north_count / 2) * $pair_channel + ($north_count % 2) * $min_channel}]

# Take the core from the outline that chip integration holds, fixed at RTL freeze
set width [expr {$die_width - 2 * $core_margin_x}]
set height [expr {$die_height - 2 * $core_margin}]
if {$width < $row_width} {
  error [format "core width %.3f um holds no row of %d SRAMs (%.3f um)" $width $north_count $row_width]
}
puts [format "Core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros, utilization %.2f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Create the die and rows. The core leaves a strip inside every edge of the die: at the north and
# south edges the outermost rails then get their vias to the straps, and at the west and east edges
# the rails end short of the boundary, so that only the M5 straps become supply pins.
set core_right [expr {$width + $core_margin_x}]
set core_top [expr {$height + $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin_x $core_margin $core_right $core_top" -site $site
asap7_make_tracks

# Check that the band between the rows holds the action SRAM
set band_bottom [expr {$core_margin + $ram_height}]
set band_top [expr {$core_top - $ram_height}]
set band_height [expr {$band_top - $band_bottom}]
set action_master_db [[ord::get_db] findMaster $action_master]
set action_width [to_um [$action_master_db getWidth]]
set action_height [to_um [$action_master_db getHeight]]
if {$band_height < $action_height + 2 * $min_channel} {
  error [format "band of %.1f um between the SRAM rows is too low" $band_height]
}
puts [format "Band between the SRAM rows: %.3f um" $band_height]

# Place one row of lookup SRAMs in facing pairs from the west edge. The left SRAM of a pair is
# mirrored so that both face the channel between them. An odd SRAM comes last, its pins east toward
# a channel of its own along the east edge. Pairs stand apart by at least the minimum channel when
# the row has room, else back to back. The south row is also flipped about its x axis, so that the
# read data of both rows faces the band.
proc place_lookup_row {names y side} {
  global width ram_width pair_channel min_channel core_margin_x core_right
  set count [llength $names]
  set pairs [expr {$count / 2}]
  set single [expr {$count % 2}]
  set groups [expr {$pairs + $single}]
  set fixed [expr {$pairs * (2 * $ram_width + $pair_channel) + $single * ($ram_width + $min_channel)}]
  set slack [expr {$width - $fixed}]
  set channel $pair_channel
  set gap 0.0
  if {$groups > 1 && $slack / ($groups - 1) >= $min_channel} {
    set gap [expr {$slack / ($groups - 1)}]
  } elseif {!$single && $pairs > 0} {
    set channel [expr {$pair_channel + $slack / $pairs}]
  }
  set orient_west [expr {$side eq "north" ? "R0" : "MX"}]
  set orient_east [expr {$side eq "north" ? "MY" : "R180"}]
  set x $core_margin_x
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set left [expr {$gap > 0 ? [snap_up $x 0.054] : $x}]
    set right [snap_up [expr {$left + $ram_width + $channel}] 0.054]

    # Anchor the last pair of an even row on the east edge
    if {$pair == $pairs - 1 && !$single} {
      set right [expr {$core_right - $ram_width}]
      set left [snap_down [expr {$right - $channel - $ram_width}] 0.054]
    }
    place_macro -macro_name [lindex $names [expr {2 * $pair}]] -location "$left $y" -orientation $orient_east -exact
    place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] -location "$right $y" -orientation $orient_west -exact
    set x [expr {$right + $ram_width + $gap}]
  }
  if {$single} {
    set x [expr {$gap > 0 ? [snap_up $x 0.054] : $x}]
    if {$core_right - $x - $ram_width < $min_channel - 1e-6} {
      error [format "odd SRAM of the %s row has a channel of %.2f um" $side [expr {$core_right - $x - $ram_width}]]
    }
    place_macro -macro_name [lindex $names end] -location "$x $y" -orientation $orient_east -exact
  }
}

# Raise the south row until its pins sit on the M4 tracks. Flipped about its x axis, an SRAM at the
# same row height as the north row has every pin half a track off the grid, and the detailed router
# cannot reach some of them (DRT-0418, then DRT-0255).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
set m4_tracks [$m4_grid getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set pin_y [[[$ram_master findMTerm "rd_out\[0\]"] getBBox] yCenter]
set flipped_pin [expr {[to_dbu $core_margin] + [$ram_master getHeight] - $pin_y - [lindex $m4_tracks 0]}]
set south_raise [expr {($m4_pitch - $flipped_pin % $m4_pitch) % $m4_pitch}]
set south_y [to_um [expr {[to_dbu $core_margin] + $south_raise}]]
puts [format "South row raised by %.3f um to put its pins on the %s tracks" [to_um $south_raise] $pin_layer_horizontal]

# Place the lookup SRAMs, the first half in the north row
place_lookup_row [lrange $lookup_rams 0 [expr {$north_count - 1}]] $band_top north
place_lookup_row [lrange $lookup_rams $north_count end] $south_y south

# Place the action SRAM at the east end of the band, pins west toward the match logic, with a channel
# to the east edge for the output registers
set action_x [snap_down [expr {$core_right - $action_channel - $action_width}] 0.054]
set action_y [snap_down [expr {($band_bottom + $band_top - $action_height) / 2}] 0.048]
place_macro -macro_name [lindex $action_rams 0] -location "$action_x $action_y" -orientation R0 -exact

# Fix the macros. Their keep-outs are the rows cut around them below: a halo on the instances
# themselves, where two SRAMs stand back to back, stops global placement from converging (GPL-0305).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep vias off the M3 tracks nearest each SRAM's west and east edges. An SRAM obstructs M1 to M4
# over its whole area, and a via on the last M3 track before its edge puts a 28 nm M2 pad 13 nm from
# that obstruction, under the 18 nm spacing: in close-1 the detailed router left such a marker at
# lookup 1's west edge through the ECO and through every try of the marker stage (markers-trial-1).
# A routing obstruction on M2 in a strip along each edge keeps those vias out, and costs no wire that
# reaches the SRAM, whose pins are all on M4.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach {left right} [list [expr {[$box xMin] - [to_dbu $macro_edge_strip]}] [$box xMin] \
                               [$box xMax] [expr {[$box xMax] + [to_dbu $macro_edge_strip]}]] {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M2] $left [$box yMin] $right [$box yMax]
    }
  }
}
puts [format "M2 obstructions %.3f um wide along the west and east edges of the SRAMs" $macro_edge_strip]

# Place pins quietly, since each pin snapped onto a track is otherwise reported
suppress_message PPL 70

# Vector pins on M4 at the same heights on both edges, bit 0 lowest and valid above the data,
# centred in the band. They stand two and three M4 tracks apart in turn, which spreads them over
# most of the band's height.
set vector_pin_pitch {0.096 0.144}
set vector_bits [expr {[llength [port_names vec_in_data*]] + 1}]
set vector_span [edge_pins_span $vector_bits $vector_pin_pitch]
set vector_bottom [snap_track [expr {($band_bottom + $band_top - $vector_span) / 2}] 0.012 0.048]
set inputs [concat [port_names vec_in_data*] vec_in_valid]
set outputs [concat [port_names vec_out_data*] vec_out_valid]
place_edge_pins $inputs west $pin_layer_horizontal $vector_bottom $vector_pin_pitch
place_edge_pins $outputs east $pin_layer_horizontal $vector_bottom $vector_pin_pitch

# Ring pins near the top of the band, entering west and leaving east
set ring_bottom [snap_track [expr {$vector_bottom + $vector_span + 2.0}] 0.012 0.048]
set ring_inputs [concat ring_in_valid ring_in_first ring_in_last [port_names ring_in_data*]]
set ring_outputs [concat ring_out_valid ring_out_first ring_out_last [port_names ring_out_data*]]
place_edge_pins $ring_inputs west $pin_layer_horizontal $ring_bottom $edge_pin_pitch
place_edge_pins $ring_outputs east $pin_layer_horizontal $ring_bottom $edge_pin_pitch

# Match report, resets, ring clock and stage number on the north edge, scan on the south edge, both
# on M3 in the channel nearest the centre, where no supply strap runs
set north_pins [concat [port_names match_*] core_rst_n ring_rst_n ring_clk [port_names stage_id*]]
set south_pins [concat scan_en [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $north_pins north M3 [centre_start north [llength $north_pins]] $edge_pin_pitch
place_edge_pins $south_pins south M3 [centre_start south [llength $south_pins]] $edge_pin_pitch

# Put the core clock tap at the centre of the band on M5, between the supply straps, for the
# H-tree to reach from M6 above
set tap_x [expr {$die_width / 2}]
set strap_phase [expr {fmod($tap_x - $core_margin_x - $strap_offset, $strap_pitch)}]
if {$strap_phase < 1.0} {
  set tap_x [expr {$tap_x + 1.0 - $strap_phase}]
}
set tap_x [snap_track $tap_x 0.012 0.048]
set tap_y [expr {($band_bottom + $band_top) / 2}]
place_pin -pin_name core_clk -layer $clock_tap_layer -location "$tap_x $tap_y" -pin_size {0.024 0.96}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Cut rows around the macros and insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Stand the bitmap register of each lookup beside the SRAM's read data pins and its key register
# beside the address pins, one flop a row in a column next to the pins, and hold them there
# through global placement. Placed freely, they gather in the channels nearest the match logic,
# and their wires would have to cross SRAMs sideways, which no layer below M6 allows.
set registers {}
foreach inst [$block getInsts] {
  foreach {kind pattern} [list bitmap $bitmap_register key $key_register] {
    if {[regexp $pattern [$inst getName] -> lookup bit]} {
      dict set registers $kind,$lookup,$bit $inst
    }
  }
}
set scan_width [to_um [[[ord::get_db] findMaster $scan_cell] getWidth]]
set tap_width [to_um [[[ord::get_db] findMaster $tap_cell] getWidth]]
set placed 0
foreach ram $lookup_rams {
  set inst [$block findInst $ram]
  regexp {\[(\d+)\\?\]} $ram -> lookup
  set facing_east [expr {[$inst getOrient] in {MY R180}}]
  set edge [to_um [expr {$facing_east ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]]
  foreach {kind pin count} [list bitmap rd_out $rules key addr_in 8] {
    for {set bit 0} {$bit < $count} {incr bit} {
      if {![dict exists $registers $kind,$lookup,$bit]} {
        error "no $kind register for bit $bit of lookup $lookup"
      }
      set flop [dict get $registers $kind,$lookup,$bit]
      lassign [[$inst findITerm "$pin\[$bit\]"] getAvgXY] found pin_x pin_y
      set pin_y [to_um $pin_y]
      set row [row_beside $block $pin_y $edge $facing_east]
      set row_box [$row getBBox]
      if {$facing_east} {
        set x [expr {[to_um [$row_box xMin]] + $tap_width + 0.054}]
      } else {
        set x [expr {[to_um [$row_box xMax]] - $tap_width - 0.054 - $scan_width}]
      }
      $flop setOrient [$row getOrient]
      $flop setLocation [to_dbu $x] [$row_box yMin]
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "Placed $placed bitmap and key flops beside their SRAMs"

# Check the macros and report
check_macros $block
report_utilization $block
write_db $build_dir/2_floorplan.odb
