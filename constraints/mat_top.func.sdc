# mat_top functional mode

# Clocks
set core_period 889
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter register files have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The partition's views are corrected for the derate that write_timing_model leaves out or counts
# twice, as measured against flat timing on top-route-22's layout. Each output's clock-to-output arc
# comes from the late path (1.05) of the partition's constraints, so an early path takes 0.905 of
# it: without that, the views read hold at the egress 22.5 ps (SS) and 12.2 ps (FF) better than
# flat timing, and with it 2.8 ps better and 0.1 ps worse. Each input's hold constraint leaves out
# the late derate of the partition's own tree, so the constraint takes the 1.05 back: without it
# the views read hold at the ingress 13.3 ps (SS) and 9.6 ps (FF) better than flat timing, and with
# it 0.4 ps worse and 0.8 ps better. Flat timing reads both netlists and has no such cell.
set partition_views [get_lib_cells -quiet */mat_stage]
if {[llength $partition_views] > 0} {
  set_timing_derate -early 0.905 -cell_delay $partition_views
  set_timing_derate -early 1.05 -cell_check $partition_views

  # The views also read each input's setup 50.6 to 57.1 ps better than flat timing at SS (31.0 to
  # 32.3 ps at FF, close-3), which a check derate cannot take back, and the top's hold repair spent
  # that margin on an ingress path that then missed setup by 23.1 ps in flat timing. Setup at the
  # partitions' clock pins therefore carries 60 ps more uncertainty. A pin's own uncertainty
  # replaces the clock's for both checks, so hold keeps its 10 ps here too.
  set partition_clock_pins [get_pins u_stage*/core_clk]
  set_clock_uncertainty -setup 85 $partition_clock_pins
  set_clock_uncertainty -hold 10 $partition_clock_pins
}

# Hold scan enable low, so that every flop takes functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Header vector from the parser and to the replication engine
set header_in [get_ports {hdr_in_valid hdr_in_data[*]}]
set header_out [get_ports {hdr_out_valid hdr_out_data[*]}]
set_input_delay {*}$core_outside -max 355 $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max 400 $header_out
set_output_delay {*}$core_outside -min 0 $header_out

# Ring
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_last ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_first ring_out_last ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 5000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan chains 0 to 7 on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 355 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain 8 on ring_clk
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Bound the core reset to its synchronizer to one core cycle. Assertion acts at once and release is
# re-timed by the two synchronizer flops, so only the wire to them needs a limit and hold has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Bound the ring reset to its synchronizer to one core cycle, for the same reason as the core reset.
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings

# Bound core to ring data to one core cycle: the ring side copies the result register only after
# its synchronizer has seen the acknowledge, so the register must settle within that time.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Bound ring to core data to one core cycle: the core side copies the command register only after
# its synchronizer has seen the request, so the register must settle within that time.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Drop hold from core to ring, since the two clocks are asynchronous and have no phase to check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Drop hold from ring to core, since the two clocks are asynchronous and have no phase to check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
