# clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test control
# scan_en is low in functional mode. The place and route flow sets TILE_SCAN_EN_FREE to
# leave it free, so that repair also sees the scan shift paths and fixes their hold.
if {![info exists ::env(TILE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
# The tile's timing views are written with no driver on the clock, because
# write_timing_model would add its delay to every arc of the model.
set driven [all_inputs]
if {[info exists ::env(TILE_VIEWS)]} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# top registers
# Spine, configuration, command and reset inputs leave a register or the configuration
# image in the middle channel of the top and cross up to half the array on buffered wire.
# The tile registers them at its north edge, so it keeps 363 ps of the 913 ps.
set top_inputs [get_ports {rst_n sym_in* dsym_in* err_in_* cfg_* coef_sel coef_wr coef_tap* coef_wdata* scan_en}]
set_input_delay {*}$outside -max 550 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# The read data runs through the top's read multiplexer of all 16 tiles, so the tile
# keeps 263 ps for its read register and the route to its north edge.
set_output_delay {*}$outside -max 650 [get_ports coef_rdata*]
set_output_delay {*}$outside -min 0 [get_ports coef_rdata*]

# partial sum chain
# psum_out leaves the tap 0 register near the north-west corner and crosses a channel of at
# most 12 um into the neighbour's last-tap adder. The tile keeps 150 ps for its register and
# pin, the channel takes 10 ps and 90 ps stay for skew between tiles of different columns,
# which leaves 663 ps for the adder behind psum_in.
set_input_delay {*}$outside -max 250 [get_ports psum_in*]
set_input_delay {*}$outside -min 0 [get_ports psum_in*]
set_output_delay {*}$outside -max 763 [get_ports psum_out*]
set_output_delay {*}$outside -min 0 [get_ports psum_out*]

# history and scan chains
# Both run from a register in one tile to a register in the next, so each side keeps
# 413 ps and 87 ps stay for the wire between the tiles and their skew.
set chain_inputs [get_ports {hist_in* scan_in*}]
set chain_outputs [get_ports {hist_out* scan_out*}]
set_input_delay {*}$outside -max 500 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 500 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
