# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan shift holds scan_en and test_mode high for the whole pattern load.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core ports
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {tx_sym* rx_sample* err_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_sample* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# pclk ports
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[8]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# asynchronous resets
# both resets are asserted asynchronously and released through synchronizers, so only the wire is bounded
# The input delays only give each reset its clock, since the bound below ignores them.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}] ;# no hold check on an asynchronous reset

# clock crossings
# the handshake holds crossing data for two destination cycles, so one core period bounds each wire
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core] ;# bounded above, no hold across unrelated clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk] ;# bounded above, no hold across unrelated clocks
