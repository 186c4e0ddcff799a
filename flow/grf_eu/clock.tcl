set timing_corners {SS FF}
source flow/grf_eu/setup.tcl

read_db $build/3_place.odb
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at about 51 ohm/um, but the tree runs on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# PORT REGISTERS
# Placement pulls a few output registers towards their fan-in, up to 150 um from the pin. Behind a tree
# their ports then miss the partition's share of the cycle by the clock's derates, so they go to the pins.
pull_output_registers 100
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100

# CLOCK TREE
# Skew is bounded because port budgets count from the mean arrival, and sign-off holds the registers of port
# paths within 5% of the period of it (41.7 ps). Slew at the clock pins is held to 60 ps at the slow corner,
# which the tree builder aims at four fifths of: about 40 ps at the typical corner before routing, where
# sign-off allows 60, so that routed leaves keep some 10 ps of margin (70 ps at the slow corner left the top
# 0.9 ps over).
set sram_clocks [detach_macro_clocks $sram clk]
build_clock_tree 30 60 -max_sink_slew 60
estimate_parasitics -placement

# The SRAMs are clocked 10 ps ahead of the registers, which eases their 50 ps of hold a little and gives
# the read stage the time. Tree nets up to 120 um from the pin are tried.
attach_macro_clocks $sram_clocks BUFx6f_ASAP7_75t_L 10 120
detailed_placement

# PORT BUDGETS
# With the tree in place the SDC names the register nearest the mean arrival as each port's reference.
set ::clock_tree_built 1
read_flow_constraints constraints/grf_eu.func.sdc
estimate_parasitics -placement

# REPAIR
# The rows are under 60% full, so setup repair may spend ten times the usual area on a percent of the
# period, and at high effort: at normal effort the queue entries and their clock-gate enables stayed
# 20 ps short. Hold then takes the delay cells too, which the other steps leave alone, because each input
# port needs some 50 ps against the tree's derates and every SRAM input 50 ps of its own. The hold margin
# covers the routed wires and the few ps that the partition loses when timed flat at the top.
allow_setup_area 10
repair_design
set_repair_effort high
repair_timing -setup
set_repair_effort normal
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
restrict_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $build/4_cts_timing.rpt
report_cts -out_file $build/4_cts_tree.rpt
utilization_report $build/4_cts_utilization.rpt
save_stage $build 4_cts
