set timing_corners {SS FF}
source flow/grf_eu/setup.tcl
source flow/mend.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M6 -clock M4-M6
read_corner_parasitics $build/6_final.spef
report_stage_timing $build/7_eco_before_timing.rpt

# ENDPOINTS
# The corner timing of the final stage lists what sign-off will see (flow/corner_timing.tcl). This session
# counts port delays from another reference register, so each endpoint is mended by what its listed slack
# lacks, measured as a gain here, and the floors here keep some ps for that difference.
set timing_dir $build/6_final_corner_timing
set setup_ends [listed_endpoints setup [list $timing_dir/func_SS.rpt $timing_dir/shift_SS.rpt]]
set hold_ends [listed_endpoints hold [glob $timing_dir/*_??.rpt]]

# REPAIR
# Setup at 3 ps, for the new wires. Paths between registers read here as sign-off reads them, so setup
# repair runs over all of them first, with the clock tree and the hold delay cells left in place. The
# listed inputs then take from the delay cells that hold repair put on them, while those keep 12 ps of
# hold here. Hold at 8 ps: the flat top reads paths inside the partition 4 to 6 ps worse, and the new
# wires take a little.
remove_fillers
set before [placed_cells]
global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_last_gasp -skip_buffer_removal
set setup_goals {}
dict for {endpoint slack} $setup_ends {
    if {$slack < 3} {
        dict set setup_goals $endpoint [expr {[pin_slack $endpoint max] + 3 - $slack}]
    }
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set setup_mended [mend_setup_endpoints $setup_ends 3 12]

# The synchronous reset reaches the port registers at the north edge from its pin at the south edge, some
# 290 um, in the 30% of the cycle that the partition keeps. Where that path still misses, the register's
# clock comes later by a buffer, up to 38 ps after the mean arrival, under the 41.7 ps that sign-off allows
# port registers. The scan input of such a register then needs hold of its own, for which 12 ps are kept
# here since sign-off never listed it.
set moved_pins [delay_capture_clocks $setup_goals 3 12 38 BUFx2_ASAP7_75t_L]
set hold_mended [mend_hold_endpoints $hold_ends 8 8]
set moved_mended [mend_hold_endpoints $moved_pins 12 8]
restrict_cells
puts "eco: [dict size $setup_ends] setup and [dict size $hold_ends] hold endpoints listed, $setup_mended and\
    $hold_mended mended; $moved_mended of [dict size $moved_pins] pins behind a later clock mended"
place_changes $before
check_placement
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
utilization_report $build/7_eco_utilization.rpt
save_stage $build 7_eco
