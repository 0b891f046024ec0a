# rop deep-queue derivative, functional mode

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low: in the functional mode every flop loads its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Quad input
set quad_in [get_ports {quad_valid quad_color[*] quad_header[*]}]
set_input_delay {*}$core -max 470 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 470 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# Fill
set fill_in [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 330 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 330 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Drain
set drain_out [get_ports {drain_valid drain_addr[*] drain_data[*]}]
set_input_delay {*}$core -max 330 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]
set_output_delay {*}$core -max 330 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# Ring input and output, 40% of the ring period
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets, registered at the block edge
set_input_delay {*}$core -max 444 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan chain ends, 40% of the chain clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 355 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 355 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Ring and core crossings
# arm_request is a level from the ring node that a two-flop synchronizer samples on clk.
# Bound the wire to one core period and drop the hold check, because the two clocks have no phase relation.
set request_first_stage [get_cells {u_target_state.u_request_sync.first_stage*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks ring_clk] -to $request_first_stage

# arm_acknowledge goes back to the ring node through a two-flop synchronizer on ring_clk.
# Bound it like the request, and drop the hold check for the same reason.
set acknowledge_first_stage [get_cells {u_ring_node.u_acknowledge_sync.first_stage*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# The shadow token and state hold still from the arm until the core has copied them, and the copy waits for
# the synchronized request. Bound their paths into the core to one core period, less than the synchronizer's
# two, so that the core never reads them before they settle. The hold check has no meaning across the clocks.
set shadow [get_cells {u_ring_node.shadow_token* u_ring_node.g_target*}]
set_max_delay 888 -ignore_clock_latency -from $shadow -to [get_clocks clk]
set_false_path -hold -from $shadow -to [get_clocks clk]
