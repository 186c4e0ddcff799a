set timing_corners {SS FF}
source flow/grf_top/setup.tcl
source flow/mend.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
read_corner_parasitics $build/6_final.spef
report_stage_timing $build/7_eco_before_timing.rpt

# ENDPOINTS
# The corner timing of the final stage lists what sign-off will see (flow/corner_timing.tcl). This session
# counts port delays from another reference register, so each endpoint is mended by what its listed slack
# lacks, measured as a gain here.
set timing_dir $build/6_final_corner_timing
set setup_ends [listed_endpoints setup [list $timing_dir/func_SS.rpt $timing_dir/shift_SS.rpt]]
set hold_ends [listed_endpoints hold [glob $timing_dir/*_??.rpt]]

# REPAIR
# Setup and hold at 3 ps, for the new wires. Paths between registers read here as sign-off reads them, so
# setup repair runs over all of them first, with the clock tree and the hold delay cells left in place.
# Delay cells for hold then keep 5 ps of setup here, and setup takes from hold delay cells only while 8 ps
# of hold stay.
remove_fillers
set before [placed_cells]
global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_last_gasp -skip_buffer_removal
unset_dont_use {HB*xp67_ASAP7_75t_*}
set setup_mended [mend_setup_endpoints $setup_ends 3 8]
set hold_mended [mend_hold_endpoints $hold_ends 3 5]
restrict_cells
puts "eco: [dict size $setup_ends] setup and [dict size $hold_ends] hold endpoints listed, $setup_mended and $hold_mended mended"
release_repair_cells
place_changes $before
check_placement
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
utilization_report $build/7_eco_utilization.rpt
save_stage $build 7_eco
