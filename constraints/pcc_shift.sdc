# Scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Select the scan path of every flip-flop and open every clock gate for shifting.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, as the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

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

# clk: streams, SRAM test port and test controls
set clk_inputs [get_ports {ref_valid ref_i* ref_q* cmp_valid cmp_i* cmp_q* res_ready
  mbist_en mbist_sel* mbist_addr* mbist_we mbist_wdata* scan_en test_mode}]
set clk_outputs [get_ports {ref_ready cmp_ready res_valid res_i* res_q* mbist_rdata*}]
set_input_delay {*}$core -max 16.0 $clk_inputs
set_input_delay {*}$core -min 0.0 $clk_inputs
set_output_delay {*}$core -max 16.0 $clk_outputs
set_output_delay {*}$core -min 0.0 $clk_outputs

# cfg_clk: register port
set_input_delay {*}$config -max 16.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$config -min 0.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$config -max 16.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on cfg_clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $clk_scan_in
set_input_delay {*}$core -min 0.0 $clk_scan_in
set_output_delay {*}$core -max 16.0 $clk_scan_out
set_output_delay {*}$core -min 0.0 $clk_scan_out
set_input_delay {*}$config -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# Clock crossings
# Bound every path from cfg_clk to clk to one core period. The functional handshake still crosses through its
# synchronizers here, and no chain mixes the clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop the hold check on the same paths, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound the paths back to cfg_clk likewise.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop the hold check on the return paths, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$config 0.0 [get_ports cfg_rst_n]
# Bound every path from each reset port to one core period. With the synchronizers bypassed, each port
# reaches the reset pins of its domain's registers directly.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Drop the removal check, because the resets stay inactive while the chains shift.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
