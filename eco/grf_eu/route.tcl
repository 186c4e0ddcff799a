set timing_corners {SS FF}
source eco/grf_eu/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
keep_repaired_logic
set_routing_layers -signal M2-M6 -clock M4-M6
use_extraction_rules $platform/rcx_patterns.rules

# GLOBAL ROUTE
# A quarter of each layer is kept back for the detailed router, as the platform does. The route stops the
# run if it can't end without overflow.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing

# PORT BUDGETS
# The SDC takes the register nearest the mean clock arrival as the reference of the port delays when it is
# read. Read before any wires, it picked one that the global routes put well ahead of the mean, which cost
# the output port paths about 12 ps, so it is read again on them.
read_flow_constraints constraints/grf_eu.func.sdc
estimate_parasitics -global_routing
report_stage_timing $build/5_route_global_timing.rpt

global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
restrict_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $build/5_route_repaired_timing.rpt
save_stage $build 5_route_global

# A global route that misses setup by over 5% of the period stops the run before detailed routing.
set route_limit -42
if {[worst_slack -max] < $route_limit} {
    error "route: setup WNS [worst_slack -max] ps at global route, under $route_limit ps"
}

# DETAILED ROUTE
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $build/5_route_antenna.rpt

# ROUTED TIMING
# All gains are taken, which also lets the repair move the clock of a late port register: with two plain
# rounds the register of opnd_valid stayed 65 ps behind the mean arrival and 15 ps short. The port budgets'
# reference is taken again on the extracted wires, nearer to where sign-off takes it.
extract_routed_wires
read_flow_constraints constraints/grf_eu.func.sdc
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 4 3 1
restrict_cells
extract_routed_wires
read_flow_constraints constraints/grf_eu.func.sdc
report_stage_timing $build/5_route_timing.rpt
utilization_report $build/5_route_utilization.rpt
save_stage $build 5_route
