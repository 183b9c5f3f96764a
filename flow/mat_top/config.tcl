# mat_top settings

set design mat_top
set partition mat_stage
set build_dir build/mat_top
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set abstract_dir $build_dir/abstract

# Partition abstract. A clock port with fewer loads than this drives a tree.
set abstract_tree_fanout 100
# Synthesis
set clock_period 889
set abc_load 3.898
set reset_flop_pattern DFFASRHQNx1_ASAP7_75t_*

# Floorplan. The outline was fixed at RTL freeze, and the partitions, columns, channels and strip
# must fill it exactly.
set outline_width 585.36
set outline_height 300.24
set top_layer M7
set counter_master fakeregfile_128x64
set channel 10.0
set west_column 15.0
set east_column 15.0
set south_margin 4.32
set north_margin 2.16
set macro_halo 2.16
set counter_band 6.48
set counter_gap 21.6
set tap_distance 25

# Pins
set edge_pin_pitch 0.144

# Power grid
set rail_width 0.018
set local_strap_width 0.12
set local_strap_spacing 0.072
# A pair every 2.7 um: the register files draw their current through the M5 straps that cross
# their M4 pins, and with a pair every 5.4 um the sign-off's static drop at u_byte_bank0's register
# file was 1.03% on VDD (top-route-15); on that layout with a pair every 2.7 um (grid probe p2) the
# register files stood below the partitions' 0.70%.
set local_strap_pitch 2.7
set local_strap_offset 0.3
# M8 and M9 straps. Fed from M9, the partitions draw their current through the stacks where the
# M8 straps cross their M5 pins, and with a pair every 10.8 um the sign-off's static drop was 2.07%
# on VDD and 2.05% on VSS at the partitions' pins (top-route-6). A pair every 5.4 um doubles the
# stacks; 1.7 um is the widest strap whose 1.0 um spacing, which the kit asks between straps wider
# than 1 um, fits that pitch.
set upper_strap_width 1.7
set upper_strap_spacing 1.0
set upper_strap_pitch 5.4
set upper_strap_offset 2.0
# The M5 to M8 stacks' V5 and V6 cuts stand as single vias on the cut pitch
set stack_split_cuts {M6 0.09}
set upper_cut_pitch 0.078
set top_cut_pitch 0.114
# Bridges at the partitions' centres. The sign-off's static analysis draws a partition's current
# from the middle of each of its M5 supply pins (and from their ends), and the M8 strap over the
# partitions' centre line is VDD's: on top-route-15 each VSS pin's middle lay 1.15 um of 0.12 um M5
# from the nearest VSS stack, and u_stage0 read 9.28 mV (1.33%) on VSS against 4.63 mV on VDD.
# Each pin whose net has no strap over its middle gets an M7 bridge of this width beside it, joined
# to the pin by V5 and V6 cuts all the way between its net's two nearest straps and to both straps
# by V7 arrays this far apart. M7 may be at most 0.64 um wide.
set bridge_width 0.6
set bridge_v7_pitch 0.2

# Placement
set place_density 0.60
set core_chains 8
set ring_chains 1

# H-tree of core_clk. The trunk runs this far above the partitions, and every wire keeps this
# clearance from the grid's via stacks on M6 and M7.
set htree_root_cell BUFx24_ASAP7_75t_L
set htree_branch_cell BUFx24_ASAP7_75t_L
set htree_trunk_layer M6
set htree_drop_layer M7
set htree_leaf_layer M6
set htree_trunk_height 9.0
set htree_clearance 0.2

# Wire resistance in kohm/um and capacitance in fF/um of the tree's layers, as the platform sets
# them, and the length of the pieces that model the tree in the timing estimate before routing
set htree_wire_resistance {M1 0.0704 M2 0.0462 M3 0.0363 M4 0.0203 M5 0.0193 M6 0.0119 M7 0.0125}
set htree_wire_capacitance {M1 0.0 M2 0.185 M3 0.154 M4 0.189 M5 0.172 M6 0.176 M7 0.147}
set htree_segment 5.0

# Register trees, balanced to the partitions' registers by delay buffers at their feeds
set register_clock_layer M5

# Wire resistance in kohm/um and capacitance in fF/um with which the clock stage estimates the
# register trees. The sign-off extraction of the routed top (top-route-4) gave the column feeds'
# hauls, 72 um on M4, 19.2 ohm/um and 0.073 fF/um, where the platform's M5 figure is 0.172 fF/um:
# estimated with that, the columns' registers came out 85 to 97 ps later than extracted at SS, and
# the balancing left them that much early.
set register_clock_wire_rc {0.0193 0.073}
set register_clock_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set register_feed_cell BUFx12_ASAP7_75t_L
set register_feed_height 4.0
set register_haul_spacing 90.0
set clock_padding_cell BUFx2_ASAP7_75t_L
# A clock sink farther than this from its driver gets repeaters at this spacing
set clock_sink_reach 60.0
set clock_repeater_spacing 60.0
set clock_repeater_cell BUFx4_ASAP7_75t_L
set clock_padding_tolerance 5.0
# A column leaf whose registers come this much before the column's mean gets delay buffers, in ps
set leaf_skew_tolerance 10.0
set regfile_clock_cell BUFx4_ASAP7_75t_L
set max_clock_padding 40
set clock_sample_size 200

# Scan enable chain to the far partitions, through the strip: a buffer every hop, in um
set scan_enable_hop 100.0
set scan_enable_cell BUFx8_ASAP7_75t_L

# Timing repair after the tree, in ps and percent
set hold_margin 5
set max_hold_buffer_percent 20

# Hold margin in ps of the timing ECO on the routed top. A margin of 12 ps took the top's hold cells
# to 12.89% of its cell area against the specification's 10% and still left -4.7 ps at FF in
# sign-off (top-route-8); with 5 ps they were 9.80% (top-route-7) and 6.90% (top-route-12), where
# the route of the new nets left one register file input 5.5 ps below the margin, -0.54 ps in
# sign-off.
set eco_hold_margin 8

# The specification's slew limit in ps, and the buffer that the ECO puts before loads that miss it
set slew_limit 320
set slew_buffer_cell BUFx4_ASAP7_75t_R

# Scan enable nets of the ECO: most loads a net, and the buffer of each group of loads
set enable_net_loads 32
set enable_split_cell BUFx4_ASAP7_75t_L

# Routing
set route_layer_adjustment 0.25
set route_setup_limit 60
set route_end_iteration 40

# Fill and drop analysis. The extraction rules give M8 and M9 these resistances, which the
# platform's own setting leaves out.
set fill_cells {DECAPx10_ASAP7_75t DECAPx6_ASAP7_75t DECAPx4_ASAP7_75t DECAPx2_ASAP7_75t DECAPx1_ASAP7_75t FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set input_activity 0.1
