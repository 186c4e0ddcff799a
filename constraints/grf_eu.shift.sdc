# CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift mode: the scan enable is high at every scan flop, so each loads from its scan input. It is held at the
# scan flops' SE pins, not at the port: the clock gates take the same enable as their test enable, and with a
# constant on a gate's SE pin the timer drops the gate's CLK to GCLK arc, which leaves every flop behind the
# gate without a clock. Left free at the gates, the enable is timed into them as data.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered within 20 um of its pin, so the top keeps 70% of the cycle on its side of the pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set top_share [expr {0.70 * $period}]

# dispatch, south
set dispatch_in [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$core -max $top_share $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max $top_share [get_ports disp_credit]
set_output_delay {*}$core -min 0 [get_ports disp_credit]

# operands, north
set operands_out [get_ports {opnd_valid opnd_data0[*] opnd_data1[*] opnd_data2[*] opnd_info[*]}]
set_output_delay {*}$core -max $top_share $operands_out
set_output_delay {*}$core -min 0 $operands_out
set_input_delay {*}$core -max $top_share [get_ports opnd_credit]
set_input_delay {*}$core -min 0 [get_ports opnd_credit]

# results, north
set results_in [get_ports {res_valid res_data[*] res_info[*]}]
set results_out [get_ports {res_credit res_link}]
set_input_delay {*}$core -max $top_share $results_in
set_input_delay {*}$core -min 0 $results_in
set_output_delay {*}$core -max $top_share $results_out
set_output_delay {*}$core -min 0 $results_out

# message return, south
set return_in [get_ports {ret_valid ret_thread[*] ret_reg[*] ret_data[*]}]
set_input_delay {*}$core -max $top_share $return_in
set_input_delay {*}$core -min 0 $return_in
set_output_delay {*}$core -max $top_share [get_ports ret_credit]
set_output_delay {*}$core -min 0 [get_ports ret_credit]

# send payload, south
set send_out [get_ports {snd_req snd_valid snd_desc[*] snd_data[*]}]
set_output_delay {*}$core -max $top_share $send_out
set_output_delay {*}$core -min 0 $send_out
set_input_delay {*}$core -max $top_share [get_ports snd_gnt]
set_input_delay {*}$core -min 0 [get_ports snd_gnt]

# compression enables and events, south
set_input_delay {*}$core -max $top_share [get_ports {cmp_enable[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmp_enable[*]}]
set_output_delay {*}$core -max $top_share [get_ports {cmp_event[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmp_event[*]}]

# reset, south
set_input_delay {*}$core -max $top_share [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan, south
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $top_share $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
