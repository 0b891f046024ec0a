# rop release 1.6.1, scan shift mode

# Clocks, both at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port budgets from the mean clock arrival at the registers, 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains 0 to 6 on clk, chain 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Scan enable
# scan_en is not held, so the shift paths, the capture paths and the enable itself are all timed. It reaches
# every scan flop and clock gate through the block's own enable tree, and the tester drives it on the core
# clock's cycle, so it takes that clock's budget. Ring flops see it as a path into ring_clk, whose tester
# edges line up with those of clk.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Functional ports of the core domain, held by the tester
set core_in [get_ports {rst_n quad_valid quad_color[*] quad_header[*] fill_valid fill_addr[*] fill_data[*] drain_ready}]
set core_out [get_ports {quad_ready fill_ready drain_valid drain_addr[*] drain_data[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Functional ports of the ring domain
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Ring and core crossings
# The two clocks come from separate tester channels, so the crossings keep their functional bounds.
# arm_request enters the core through a two-flop synchronizer on clk, with no hold check across unrelated clocks.
set request_first_stage [get_cells {u_target_state.u_request_sync.first_stage*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks ring_clk] -to $request_first_stage

# arm_acknowledge enters the ring node through a two-flop synchronizer on ring_clk, with no hold check either.
# Both name the first stage's data pin, because scan_en also counts from clk and must keep its own checks at
# the scan enable pin.
set acknowledge_first_stage [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# The shadow token and state hold still until the core copies them after the synchronized request.
set shadow [get_cells {u_ring_node.shadow_token* u_ring_node.g_target*}]
set_max_delay 888 -ignore_clock_latency -from $shadow -to [get_clocks clk]
set_false_path -hold -from $shadow -to [get_clocks clk]
