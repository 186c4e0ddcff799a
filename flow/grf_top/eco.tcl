set timing_corners {SS FF}
source flow/grf_top/setup.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# SIGN-OFF PARASITICS
# ECO_FROM is a sign-off run's folder; its extraction of this layout replaces the router's own.
set signoff_run $::env(ECO_FROM)
foreach corner $timing_corners {
    read_spef -corner $corner $signoff_run/parasitics/$corner.spef
}
report_stage_timing $build/7_eco_before_timing.rpt

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup
release_repair_cells
detailed_placement
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 0
restrict_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
utilization_report $build/6_final_utilization.rpt
save_stage $build 6_final

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage_timing $build/7_eco_timing.rpt
