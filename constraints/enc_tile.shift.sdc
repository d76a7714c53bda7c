# clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test control
# scan_en stays high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ports
# Shift runs every port at 10 ns, and the chains between tiles get 40% of it on each side.
set data_inputs [get_ports {rst_n sym_in* dsym_in* err_in_* cfg_* coef_sel coef_wr coef_tap* coef_wdata* psum_in* hist_in* scan_in*}]
set data_outputs [get_ports {coef_rdata* psum_out* hist_out* scan_out*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
