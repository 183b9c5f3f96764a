# mat_stage settings

set design mat_stage
set build_dir build/mat_stage
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Synthesis
set clock_period 889
set abc_load 3.898

# Floorplan. The outline was fixed at RTL freeze at 54% utilization and twice as tall as wide.
set die_width 131.328
set die_height 248.400
set core_margin 2.16
set core_margin_x 0.432
set top_layer M5
set lookup_master fakeram_256x128
set action_master fakeram7_128x64
set pair_channel 16.0
set min_channel 14.0
set action_channel 16.0
set macro_halo 2.0
# M2 obstruction along each SRAM's west and east edges, wider than a via pad's reach past its track
set macro_edge_strip 0.054
set tap_distance 25

# Bitmap and key registers, as lookup and bit in the flattened flop names
set bitmap_register {^lookup\\\[(\d+)\\\]\.u_lookup\.bitmap_q\\\[(\d+)\\\]}
set key_register {^u_key\.lookup\\\[(\d+)\\\]\.key_q\\\[(\d+)\\\]}
set rules 128

# Pins
set edge_pin_pitch 0.144
set clock_tap_layer M5

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Placement
set place_density 0.45
set place_padding 2
set edge_strip 2.5
set core_chains 8
set ring_chains 1
set setup_margin 0

# Cells of four and more inputs are left out of the partition. In stage-route-5, 36% of the AO221x1,
# 25% of the OR4x1 and about 20% of the OA211x2 and AO32x1 cells behind the vector pins touched a
# router marker, against 2 to 8% of the two-input cells there.
lappend dont_use_cells AO221* AO222* AOI221* AOI222* OA211* OA221* OA222* OAI211* OAI221* OAI222* \
  AO32* AO33* AOI32* AOI33* OA31* OA33* OR4* OR5* NOR4* NOR5* AND4* AND5* NAND4* NAND5*
