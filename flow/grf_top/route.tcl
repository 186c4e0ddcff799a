set timing_corners {SS FF}
source flow/grf_top/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules

# GLOBAL ROUTE
# The spine carries the dispatch, return, send and fabric buses side by side, and the first route crowded
# the east edge of the dispatch region beyond the platform's reserve of a quarter of each layer. The
# cells are sparse here (6% of the rows), so the long-haul layers keep only a tenth back. The route stops
# the run if it can't end without overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/5_route_global_timing.rpt

# Setup buffers leave the spine's regions before legalization, hold buffers keep their register's. Hold
# is repaired here only to the check itself: the routed wires repair the rest.
global_route -start_incremental
repair_design
repair_timing -setup
release_repair_cells
detailed_placement
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 0
restrict_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $build/5_route_repaired_timing.rpt
save_stage $build 5_route_global

# A global route that is far from timing stops the run before detailed routing.
set route_limit -42
if {[worst_slack -max] < $route_limit} {
    error "route: setup WNS [worst_slack -max] ps at global route, under $route_limit ps"
}

# DETAILED ROUTE
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $build/5_route_antenna.rpt

# ROUTED TIMING
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 2 -hold_margin 3
restrict_cells
extract_parasitics -for_timing
report_stage_timing $build/5_route_timing.rpt
utilization_report $build/5_route_utilization.rpt
save_stage $build 5_route
