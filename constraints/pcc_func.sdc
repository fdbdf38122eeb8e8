# Functional mode

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan muxes and clock-gate test enables in their mission state, since scan_en is static in this mode.
set_case_analysis 0 [get_ports scan_en]
# Select the reset synchronizers, which test_mode bypasses only for test.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# clk: reference stream
set_input_delay {*}$core -max 4.3 [get_ports {ref_valid ref_i* ref_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {ref_valid ref_i* ref_q*}]
set_output_delay {*}$core -max 4.3 [get_ports ref_ready]
set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

# clk: composite stream
set_input_delay {*}$core -max 3.4 [get_ports {cmp_valid cmp_i* cmp_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {cmp_valid cmp_i* cmp_q*}]
set_output_delay {*}$core -max 3.4 [get_ports cmp_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmp_ready]

# clk: residual stream
set_input_delay {*}$core -max 3.8 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.8 [get_ports {res_valid res_i* res_q*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_i* res_q*}]

# clk: SRAM test port
set_input_delay {*}$core -max 4.0 [get_ports {mbist_en mbist_sel* mbist_addr* mbist_we mbist_wdata*}]
set_input_delay {*}$core -min 0.0 [get_ports {mbist_en mbist_sel* mbist_addr* mbist_we mbist_wdata*}]
set_output_delay {*}$core -max 4.0 [get_ports mbist_rdata*]
set_output_delay {*}$core -min 0.0 [get_ports mbist_rdata*]

# clk: scan and test controls
# Chains 0 to 6 shift on clk. Chain 7 shifts on cfg_clk, so its ports are timed on that clock.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4.0 $clk_scan_in
set_input_delay {*}$core -min 0.0 $clk_scan_in
set_output_delay {*}$core -max 4.0 $clk_scan_out
set_output_delay {*}$core -min 0.0 $clk_scan_out

# cfg_clk: scan chain 7
set_input_delay {*}$config -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# cfg_clk: register port
set_input_delay {*}$config -max 8.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$config -min 0.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$config -max 8.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Clock crossings
# Bound every path from cfg_clk to clk to one core period. The request passes a two-flop synchronizer, and
# the held address and data are sampled only after the synchronized request, which the bound keeps them ahead of.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop the hold check on the same paths, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound the acknowledge, the read data and the core reset status on their way back to cfg_clk likewise.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop the hold check on the return paths, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$config 0.0 [get_ports cfg_rst_n]
# Bound every path from each reset port to one core period. The ports are asynchronous to both clocks and
# enter through the reset synchronizer of their own domain.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Drop the hold check on the same paths, because the synchronizer absorbs the port's timing.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
