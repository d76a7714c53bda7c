# clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and test_mode are tied low by the tester in functional mode. The place and route
# flow sets LANE_SCAN_EN_FREE to leave both free, so that repair fixes the hold of the shift
# paths and buffers the nets of both.
if {![info exists ::env(LANE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core streams
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 380 [get_ports tx_sym*]
set_input_delay {*}$core_outside -min 0 [get_ports tx_sym*]
set_input_delay {*}$core_outside -max 470 [get_ports rx_sample*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_sample*]
set_input_delay {*}$core_outside -max 510 [get_ports err_*]
set_input_delay {*}$core_outside -min 0 [get_ports err_*]
set_output_delay {*}$core_outside -max 420 [get_ports out_sample*]
set_output_delay {*}$core_outside -min 0 [get_ports out_sample*]

# scan ports
# The chains are loaded and unloaded in shift mode only, so their ports get half a cycle
# of clk_core here, enough to keep the last flop of each chain near its port. scan_en
# and test_mode are static in functional mode and only the flow times them, so they
# arrive with the clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# apb
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 3200 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3200 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# both resets are asserted asynchronously and released through synchronizers, so only the wire is bounded
# The input delays only give each reset its clock, since the bound below ignores them.
# presetn's assertion enters the pclk domain only through the register u_apb_regs.apb_reset,
# which samples the synchronizer's set output, and PREADY is that register's inverse.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}] ;# no hold check on an asynchronous reset

# clock crossings
# Only requests, acknowledges and core-ready pass through synchronizers. The configuration
# image, coefficient command and read data are sampled directly while the four-phase handshake
# holds them, which is at least two destination cycles. One clk_core period bounds every
# crossing wire so that the data always settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core] ;# bounded above, no hold across unrelated clocks
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks pclk] ;# same handshake toward pclk
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk] ;# bounded above, no hold across unrelated clocks
