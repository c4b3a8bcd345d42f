source /opt/signoff/sdc.tcl

# xbar_clk
create_clock -name xbar_clk -period 833 [get_ports xbar_clk]
set_clock_uncertainty -setup 25 [get_clocks xbar_clk]
set_clock_uncertainty -hold 8 [get_clocks xbar_clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# mission mode holds scan shift off, so every regional gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
set xbar_reference [at_mean_arrival xbar_clk]
set ring_reference [at_mean_arrival ring_clk]

# l2 ports
set l2_inputs [get_ports {port_req_valid* port_req_data* port_rsp_ready*}]
set l2_outputs [get_ports {port_req_ready* port_rsp_valid* port_rsp_data* port_rsp_tag* port_rsp_last* port_rsp_write*}]
set_input_delay {*}$xbar_reference -max 450 $l2_inputs
set_input_delay {*}$xbar_reference -min 0 $l2_inputs
set_output_delay {*}$xbar_reference -max 430 $l2_outputs
set_output_delay {*}$xbar_reference -min 0 $l2_outputs

# channel links
set channel_inputs [get_ports {chan_req_credit* chan_rsp_valid* chan_rsp_data* chan_rsp_port* chan_rsp_tag* chan_rsp_beat* chan_rsp_write*}]
set channel_outputs [get_ports {chan_req_valid* chan_req_data* chan_rsp_ready*}]
set_input_delay {*}$xbar_reference -max 300 $channel_inputs
set_input_delay {*}$xbar_reference -min 0 $channel_inputs
set_output_delay {*}$xbar_reference -max 320 $channel_outputs
set_output_delay {*}$xbar_reference -min 0 $channel_outputs

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_reference -max 1800 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 1800 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan ports
set_input_delay {*}$xbar_reference -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$xbar_reference -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$xbar_reference -max 250 [get_ports scan_out*]
set_output_delay {*}$xbar_reference -min 0 [get_ports scan_out*]
set_input_delay {*}$ring_reference -max 1200 [get_ports scan_ring_in]
set_input_delay {*}$ring_reference -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_reference -max 1200 [get_ports scan_ring_out]
set_output_delay {*}$ring_reference -min 0 [get_ports scan_ring_out]

# resets
# Both resets are asserted asynchronously and enter through two-stage synchronizers. The wire from the
# pin to the first stage is bounded to one xbar_clk period, and hold is not checked on it.
set_max_delay 833 -ignore_clock_latency -from [get_ports {xbar_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {xbar_rst_n ring_rst_n}]

# crossings between xbar_clk and ring_clk
# The clocks are asynchronous. Single bits cross into two-stage synchronizers, and the configuration word is
# held stable while the synchronized acknowledge qualifies it. Each path is bounded to one xbar_clk period,
# well inside the two cycles of the receiving synchronizer, and hold is not checked across.
set_max_delay 833 -ignore_clock_latency -from [get_clocks xbar_clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks xbar_clk]
set_false_path -hold -from [get_clocks xbar_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks xbar_clk]
