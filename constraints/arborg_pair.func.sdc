# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name aclk -period 14.284 [get_ports aclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip feeds clk and aclk to each macro through separate branches that may arrive up to 0.10 ns apart,
# so paths between the two clocks carry that pin skew on top of the per-clock uncertainty.
set_clock_uncertainty -setup 0.31 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.31 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The scan muxes pass functional data in this mode.
set_case_analysis 0 [get_ports scan_en]
# The resets come through their synchronizers and the clock gates follow their own enables.
set_case_analysis 0 [get_ports test_mode]
# Bit 0 of each engine's BRESP and RRESP is tied to 0, which the engines' timing views show as a pin
# with no arc.
set_case_analysis 0 [get_pins {u_engine0/s_axi_bresp[0] u_engine0/s_axi_rresp[0] u_engine1/s_axi_bresp[0] u_engine1/s_axi_rresp[0]}]

# drivers and loads
set load_in [get_ports {load_in_data[*] load_in_tag[*] load_in_valid}]
set load_out [get_ports {load_out_data[*] load_out_tag[*] load_out_valid}]
set result_in [get_ports {result_in_data[*] result_in_tag[*] result_in_valid}]
set result_out [get_ports {result_out_data[*] result_out_tag[*] result_out_valid}]
set axi_in [get_ports -filter "direction == input" {s_axi0_* s_axi1_*}]
set axi_out [concat [get_ports -filter "direction == output" {s_axi0_* s_axi1_*}] [get_ports {irq0 irq1}]]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $load_in $result_in]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $axi_in
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n aresetn scan_in[*]}]
set_load 0.015 [concat $load_out $result_out]
set_load 0.030 [concat $axi_out [get_ports {scan_out[*]}]]

source /opt/signoff/sdc.tcl

# load and result chains
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 2.5 [concat $load_in $result_in]
set_output_delay {*}$clk_outside -max 2.5 [concat $load_out $result_out]
# An abutted neighbour's clock may arrive up to 0.15 ns away from ours, so chain hold is checked against
# -0.15 ns in place of the 0.0 ns budget.
set_input_delay {*}$clk_outside -min -0.15 [concat $load_in $result_in]
set_output_delay {*}$clk_outside -min -0.15 [concat $load_out $result_out]

# scan ports
# scan_in and scan_out carry no data in this mode, but the chain ends are ordinary flop paths, timed with
# the engines' own functional budgets for them.
set_input_delay {*}$clk_outside -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite slaves and interrupts
set aclk_outside [at_mean_arrival aclk]
set_input_delay {*}$aclk_outside -max 7.1 $axi_in
set_input_delay {*}$aclk_outside -min 0.0 $axi_in
set_output_delay {*}$aclk_outside -max 7.1 $axi_out
set_output_delay {*}$aclk_outside -min 0.0 $axi_out

# resets
# rst_n and aresetn are asserted asynchronously and only clear the reset synchronizers of both engines,
# which release them in their own clock. Their wires get an upper bound of one clk period, and hold is
# left to the synchronizers.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
