# Port budgets tighter than any tree delivers, which check-budgets must refuse

# mat_stage port budgets

# All figures are in ps and count from the mean clock arrival at the port registers.

# Measured on the clock tree:
#   ss: taps 195.5 195.5 191.2 191.1 ps, spread 4.4 ps, fork 64.9 ps, insertion 327.6 ps, unshared 912.0 ps, H-tree branches 256.9 ps, their OCV 12.8 ps, slew at the taps 128.8 ps
#   tt: taps 161.9 161.9 157.7 157.7 ps, spread 4.2 ps, fork 43.4 ps, insertion 257.1 ps, unshared 747.0 ps, H-tree branches 232.9 ps, their OCV 11.6 ps, slew at the taps 124.5 ps
#   ff: taps 142.9 142.9 138.9 138.9 ps, spread 4.0 ps, fork 31.5 ps, insertion 218.3 ps, unshared 655.4 ps, H-tree branches 218.9 ps, their OCV 10.9 ps, slew at the taps 122.7 ps

# Vector from a stage's output register to the far side of the channel
set vector_channel 150

# The two middle stages share only the root of the H-tree. Each partition's own timing derates
# its own tree against the mean arrival, so the budget carries 5% OCV on the H-tree's two
# unshared branches, at the corner where it is larger. The taps' spread comes on top, and a
# margin for the few ps by which flat timing reads a partition's paths worse than the
# partition alone. The first two carry 1.0 ps and 2.0 ps above the measured
# figures, for a new layout of the top.
set tree_ocv 1
set tap_spread 1
set flat_margin 6

# Earliest change of a registered output after its clock, which every output keeps
set launch_min 30

# Vector
set vec_in_max [expr {$vector_channel + $tree_ocv + $tap_spread + $flat_margin}]
set vec_in_min [expr {$launch_min - $tree_ocv - $tap_spread - $flat_margin}]
set vec_out_budget $vector_channel
set vec_out_min [expr {-$launch_min}]

# Match report to the counters at the top
set match_out_budget 300

# Resets from the distribution registers at the top
set reset_in_max 300

# Scan enable from the top, which the case analysis of each mode overrides
set scan_enable_max 300

# Ring, half of its 10 ns cycle on each side of a boundary
set ring_in_max 5000
set ring_out_max 5000

# Scan chains between neighbours. Scan data matters only in shift mode, yet the setup check on a
# scan input stands in every mode, so each side of a boundary gets half of the core cycle.
set scan_in_max 445
set scan_out_budget 444

# Latest tap arrival at SS, behind which the partition's clock trim counts its insertion
set tap_arrival_ss 195.5

# Clock slew at the partitions' clock pins, at which the partition's views are written
set partition_clock_slew_ss 160
set partition_clock_slew_tt 124
set partition_clock_slew_ff 123

# Hold at every clocked port, as the vector
set port_in_min $vec_in_min
set port_out_min $vec_out_min

# Crossings between core_clk and ring_clk, one core cycle
set crossing_max 889

# Drivers and loads
set port_driver BUFx2_ASAP7_75t_R
set port_load 3
