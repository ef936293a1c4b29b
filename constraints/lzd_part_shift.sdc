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
# Every input is driven as the sign-off drives it; the top's own drivers (INVx8 or BUFx12f)
# are stronger.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Each link, token and history output drives the top's wire unbuffered across the
# neighbouring partition's M6 band, about 300 um, and up to 95 um of M7 to the band (70 fF).
# The input requests run on across the west strip to the input distributor by the die's
# edge, up to 210 um of M7 more (100 fF). The plan's floorplan section derives both.
set_load 70 [get_ports {restore_ready spill_valid spill_op* spill_lane* spill_stream* spill_addr* spill_last spill_data*}]
set_load 100 [get_ports {feed_req_valid feed_req_lane* feed_req_stream* feed_req_bytes*}]
set_load 70 [get_ports {tok_valid tok_data* tok_keep* tok_stream* tok_user* tok_last}]
set_load 70 [get_ports {hist_req_valid hist_req_stream* hist_req_pos* hist_req_tag* hist_rsp_ready}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# LINKS AND FEED, WEST EDGE
# An output leaves 400 ps to the top: a far link's repeater, its crossing of the other
# partition's band and the band slice's load enables took 430 ps on the routed top of 3495ee5,
# where the 250 ps of the first budget left the restore slices 83 ps short.
set core [at_mean_arrival clk]
set west_inputs [get_ports {restore_valid restore_op* restore_lane* restore_stream* restore_addr* restore_last restore_data*
                            spill_ready feed_req_ready feed_valid feed_lane* feed_data* feed_keep* feed_last}]
set west_outputs [get_ports {restore_ready spill_valid spill_op* spill_lane* spill_stream* spill_addr* spill_last spill_data*
                             feed_req_valid feed_req_lane* feed_req_stream* feed_req_bytes*}]
set_input_delay {*}$core -max 250 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# TOKENS AND HISTORY, EAST EDGE
set east_inputs [get_ports {tok_ready hist_req_ready hist_rsp_valid hist_rsp_byte* hist_rsp_tag*}]
set east_outputs [get_ports {tok_valid tok_data* tok_keep* tok_stream* tok_user* tok_last
                             hist_req_valid hist_req_stream* hist_req_pos* hist_req_tag* hist_rsp_ready}]
set_input_delay {*}$core -max 250 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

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
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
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
