# CLOCKS
# Scan shift runs every clock at 10 ns.
set core_period 10000
set fab_period 10000
set csr_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk csr_clk}]

# MODE
# Shift mode: the scan enable is high at every scan flop, so each loads from its scan input. It is held at the
# scan flops' SE pins, not at the port: the clock gates take the same enable as their test enable, and with a
# constant on a gate's SE pin the timer drops the gate's CLK to GCLK arc, which leaves every flop behind the
# gate without a clock. Left free at the gates, the enable is timed into them as data.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
# Shift mode: test mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port has 50% of the shift period outside the block.
source /opt/signoff/sdc.tcl

# Port delays count from the register that the helper finds nearest the mean clock arrival. A layout session
# may name that register for a clock in port_reference_pins (clock name to pin), because the layout tool's
# own pick differs from the one that the sign-off timer makes, by up to 15 ps at the fast corner.
proc at_reference {clock} {
    if {[info exists ::port_reference_pins] && [dict exists $::port_reference_pins $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference_pins $clock]]]
    }
    return [at_mean_arrival $clock]
}

# core_clk
set core [at_reference core_clk]

# dispatch, west edge
set dispatch_in [get_ports {eu*_disp_valid eu*_disp_data[*]}]
set dispatch_out [get_ports eu*_disp_ready]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out

# operands and results, north edge
set north_in [get_ports {eu*_opnd_credit eu*_res_valid eu*_res_data[*] eu*_res_info[*]}]
set north_out [get_ports {eu*_opnd_valid eu*_opnd_data0[*] eu*_opnd_data1[*] eu*_opnd_data2[*] eu*_opnd_info[*]
    eu*_res_credit eu*_res_link}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $north_out
set_output_delay {*}$core -min 0 $north_out

# message return and send payload, south edge
set message_in [get_ports {ret_valid ret_eu[*] ret_thread[*] ret_reg[*] ret_data[*] snd_credit}]
set message_out [get_ports {ret_credit[*] ret_link snd_valid snd_eu[*] snd_desc[*] snd_data[*] snd_link}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $message_in
set_input_delay {*}$core -min 0 $message_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $message_out
set_output_delay {*}$core -min 0 $message_out

# scan chains 0 to 9 and the test controls, south edge
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# fab_clk
set fab [at_reference fab_clk]

# fabric, in on the west edge and out on the east edge, and scan chain 10
set fabric_in [get_ports {fab_in[*] scan_in[10]}]
set fabric_out [get_ports {fab_out[*] scan_out[10]}]
set_input_delay {*}$fab -max [expr {0.50 * $fab_period}] $fabric_in
set_input_delay {*}$fab -min 0 $fabric_in
set_output_delay {*}$fab -max [expr {0.50 * $fab_period}] $fabric_out
set_output_delay {*}$fab -min 0 $fabric_out

# csr_clk
set csr [at_reference csr_clk]

# register port, south edge
set register_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr -max [expr {0.50 * $csr_period}] $register_in
set_input_delay {*}$csr -min 0 $register_in
set_output_delay {*}$csr -max [expr {0.50 * $csr_period}] $register_out
set_output_delay {*}$csr -min 0 $register_out

# scan chain 11, south edge
set_input_delay {*}$csr -max [expr {0.50 * $csr_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$csr -max [expr {0.50 * $csr_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$csr -min 0 [get_ports {scan_out[11]}]

# RESETS
# Each reset pin is asynchronous to its clock and enters only the first flop of a two-flop synchronizer.
# Its wire to that flop is bounded by one shift period, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# No hold check on the asynchronous core reset pin.
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset pin is bounded by one shift period, as above.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] $fab_period
# No hold check on the asynchronous fabric reset pin.
set_false_path -hold -from [get_ports fab_rst_n]
# The register-port reset pin is bounded by one shift period, as above.
set_max_delay -ignore_clock_latency -from [get_ports csr_rst_n] $csr_period
# No hold check on the asynchronous register-port reset pin.
set_false_path -hold -from [get_ports csr_rst_n]

# CROSSINGS
# csr_clk to core_clk: the two compression enables and the counter-read request enter two-flop
# synchronizers, and the counter address is held from before the request until after the acknowledge.
# One shift period, the source period, bounds each crossing wire.
set_max_delay -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk] $csr_period
# The same csr_clk to core_clk crossings have no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
# core_clk to csr_clk: the counter-read acknowledge enters a two-flop synchronizer, and the snapshot is held
# while the acknowledge is high. One shift period, the source period, bounds each crossing wire.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk] $core_period
# The same core_clk to csr_clk crossings have no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
