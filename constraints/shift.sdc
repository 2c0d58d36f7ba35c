source /opt/signoff/sdc.tcl

# both clock ports carry the tester's 25 MHz shift clock
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds the scan enable and the reset bypass high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# loads as in functional mode
set_load 0.010 [get_ports {err_valid err_i[*] err_q[*]}]
set_load 0.040 [get_ports {sym_valid sym_soft_i[*] sym_soft_q[*] sym_dec_i[*] sym_dec_q[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# scan chains: 0 to 6 on the core clock, 7 on the configuration clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_reference -max 10.0 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max 10.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_input_delay {*}$cfg_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_reference -min 0.0 [get_ports {scan_out[7]}]

# resets reach every register through the bypass and are held off by the tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core_reference -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_reference -max 10.0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_reference -min 0.0 [get_ports cfg_rst_n]

# functional ports keep their functional budgets
set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $sample_ports
set_input_delay {*}$core_reference -max 2.9 $sample_ports
set_input_delay {*}$core_reference -min 0.0 $sample_ports
set error_ports [get_ports {err_valid err_i[*] err_q[*]}]
set_output_delay {*}$core_reference -max 2.9 $error_ports
set_output_delay {*}$core_reference -min 0.0 $error_ports
set symbol_ports [get_ports {sym_valid sym_soft_i[*] sym_soft_q[*] sym_dec_i[*] sym_dec_q[*]}]
set_output_delay {*}$core_reference -max 3.6 $symbol_ports
set_output_delay {*}$core_reference -min 0.0 $symbol_ports
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $register_inputs
set_input_delay {*}$cfg_reference -max 10.0 $register_inputs
set_input_delay {*}$cfg_reference -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_reference -max 10.0 $register_outputs
set_output_delay {*}$cfg_reference -min 0.0 $register_outputs

# crossings
set synchronizer_inputs [get_pins -of_objects [get_cells {*_sync.meta*}] -filter "name == D"]
# the tester's clock reaches both ports from one source, but the functional crossings
# still end in synchronizers or on held values, so their wires need only a bound
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks cfg_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks cfg_clk] -to $synchronizer_inputs
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs
# held settings into the core
set_max_delay -ignore_clock_latency 5.0 -from [get_cells {u_regfile.held_*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_regfile.held_*}] -to [get_clocks core_clk]
# status snapshot into the register port
set_max_delay -ignore_clock_latency 5.0 -from [get_cells {u_regfile.snapshot_*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_regfile.snapshot_*}] -to [get_clocks cfg_clk]
