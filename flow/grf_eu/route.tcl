set timing_corners {SS FF}
source flow/grf_eu/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set_extraction_rules_file $platform/rcx_patterns.rules

# GLOBAL ROUTE
# A quarter of each layer is kept back for the detailed router, as the platform does. The route stops the
# run if it can't end without overflow.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/5_route_congestion.rpt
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

# Detailed routing takes half an hour or more here, so a global route that is far from timing stops the run.
set route_limit -42
if {[worst_slack -max] < $route_limit} {
    error "route: setup WNS [worst_slack -max] ps at global route, under $route_limit ps"
}

# DETAILED ROUTE
# The lowest pin of a stacked SRAM (rd_out[0]) lies 0.048 um above the M4 obstruction of the bank below. A
# via dropped onto it breaks the line-end spacing to that obstruction and to the bank's own VSS stripe,
# so a cut keep-out over the pin makes the router reach it on M4 from the channel.
set block [ord::get_db_block]
set cut [[[ord::get_db] getTech] findLayer V4]
set dx [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set dy [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set pin [[$inst findITerm {rd_out[0]}] getBBox]
        odb::dbObstruction_create $block $cut [expr {[$pin xMin] - $dx}] [expr {[$pin yMin] - $dy}] \
            [expr {[$pin xMax] + $dx}] [expr {[$pin yMax] + $dy}]
    }
}
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $build/5_route_antenna.rpt

# ROUTED TIMING
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 2 -hold_margin 3
restrict_cells
extract_parasitics -for_timing
report_stage_timing $build/5_route_timing.rpt
utilization_report $build/5_route_utilization.rpt
save_stage $build 5_route
