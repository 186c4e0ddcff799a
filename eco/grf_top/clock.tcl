set timing_corners {SS FF}
source eco/grf_top/setup.tcl

read_db $build/3_place.odb
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
keep_repaired_logic
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at about 51 ohm/um, but the trees run on M4 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# CLOCK TREES
# The partitions' models give the insertion delay behind each clock pin, which the tree balances against
# the top's own registers, so each partition's pin is reached that much earlier. Skew is bounded because
# port budgets count from the mean arrival. The tree uses strong buffers only, which shortens the insertion
# delay that the 5% derate takes from every path. Unbounded, it drove the western branches through nets of
# 250 to 400 um, whose extracted delay put those flops 100 ps late once routed. A buffer every 120 um at
# most keeps the partitions' flops within 20 ps of the top's after routing.
# Slew at the clock pins is held to 60 ps at the slow corner, as in the base.
build_clock_tree 30 60 -max_sink_slew 60 -distance_between_buffers 120 -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
release_repair_cells
detailed_placement

# PORT BUDGETS
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree balances each partition by the latest arrival behind its pin, so its flops come out some 40 ps
# ahead of the top's. Delay buffers at the pins bring the means together.
set file [open $partition_views/grf_eu_SS.clock]
regexp {mean_arrival_ps ([0-9.]+)} [read $file] -> insertion
close $file
balance_block_clocks $partition core_clk core_clk $insertion BUFx4f_ASAP7_75t_L
release_repair_cells
detailed_placement
estimate_parasitics -placement
report_stage_timing $build/4_cts_tree_timing.rpt

# REPAIR
# Setup buffers leave the spine's regions before legalization, as at placement. Hold buffers stand at the
# registers that they serve, so they keep the region of their register and are placed after. Some 1,900
# input-port registers need 50 to 75 ps of hold each against the derates of a 700 ps tree, which passes the
# repair's usual cap on buffers.
allow_setup_area 10
repair_design
repair_timing -setup
release_repair_cells
detailed_placement
unset_dont_use {HB*xp67_ASAP7_75t_*}

# DISPATCH INPUTS
# Routed, sign-off's timing read the dispatch inputs' hold up to 25 ps worse than the layout stages did
# (-17.8 ps at FF on 1,178 inputs, where the route stage's own timing read +6.7 ps), and delay cells added
# after the route did not fit at the west edge. Their hold is therefore repaired here against inputs that
# arrive 25 ps sooner than the SDC says, while the west edge still has room; the SDC's delays come back
# after it.
set dispatch_in [get_ports {eu*_disp_valid eu*_disp_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -25 $dispatch_in
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
read_flow_constraints constraints/grf_top.func.sdc
restrict_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $build/4_cts_timing.rpt
report_cts -out_file $build/4_cts_tree.rpt
utilization_report $build/4_cts_utilization.rpt
save_stage $build 4_cts
