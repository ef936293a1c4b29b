source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Shift mode holds the scan enable high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store and table macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# COMPRESSED INPUT AND INPUT REQUESTS, WEST EDGE
set core [at_mean_arrival clk]
set input_side_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tid* s_axis_tlast s_axis_tvalid in_req_ready}]
set input_side_out [get_ports {s_axis_tready in_req_valid in_req_stream* in_req_bytes*}]
set_input_delay {*}$core -max 430 $input_side_in
set_input_delay {*}$core -min 0 $input_side_in
set_output_delay {*}$core -max 430 $input_side_out
set_output_delay {*}$core -min 0 $input_side_out

# TOKENS, EAST EDGE
set_input_delay {*}$core -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set token_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 380 $token_out
set_output_delay {*}$core -min 0 $token_out

# HISTORY, EAST EDGE
set history_in [get_ports {hist_req_ready hist_rsp_valid hist_rsp_byte* hist_rsp_tag*}]
set history_out [get_ports {hist_req_valid hist_req_stream* hist_req_pos* hist_req_tag* hist_rsp_ready}]
set_input_delay {*}$core -max 500 $history_in
set_input_delay {*}$core -min 0 $history_in
set_output_delay {*}$core -max 500 $history_out
set_output_delay {*}$core -min 0 $history_out

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# SCAN
# Chains on the ring clock take their ports' timing from that clock.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[32] scan_in[33] scan_in[34]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[32] scan_out[33] scan_out[34]}]
set ring_scan_in [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31] scan_in[35]}]
set ring_scan_out [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31] scan_out[35]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# RESETS
# Both resets are asynchronous and reach only the first two stages of their synchronizers.
# Their wires are bounded to one period of their own clock; hold does not apply to them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The ring node passes a request and its acknowledgement through two-flop synchronizers and
# holds the data words steady meanwhile. The data wires get one core period so that they
# settle before the synchronized request is seen; hold is meaningless between the two clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
