set timing_corners {SS FF}
source flow/grf_top/setup.tcl
source flow/mend.tcl

# PORT REFERENCE
# Port delays count from the register that the sign-off timer picked at the fast corner on the final stage
# (flow/corner_timing.tcl), since the layout tool picks another one, up to 15 ps apart there. The top's
# port paths are held at the fast corner, and setup at the slow one keeps tens of ps on them. The helper
# propagates the clocks when it picks the register itself, so with a named register that is done here.
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::port_reference_pins [reference_pins $build/6_final_corner_timing/func_FF.rpt]
read_flow_constraints constraints/grf_top.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $platform/rcx_patterns.rules
read_corner_parasitics $build/6_final.spef
report_stage_timing $build/7_eco_before_timing.rpt

# REPAIR
# The routed repair places and routes its own changes. Delay cells for the dispatch inputs must go beside
# their registers at the west edge, where the buses enter, and a route of our own there did not close.
# Its own extraction reads the wires a few ps apart from sign-off's: with 4 ps of hold and no setup
# margin asked, hold ended 3.4 ps short at FF and the fabric stages 2.4 ps short at SS by sign-off's
# timing, so both margins were 8 ps; with a setup margin of 8 ps one send register still ended 0.3 ps over
# at SS by sign-off's timing, so setup now asks 12. The top's rows are under a tenth full, so setup repair
# may spend area freely.
remove_fillers
allow_setup_area 50
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 4 8 0 12
restrict_cells

set before [placed_cells]
global_route -start_incremental

# SLEW MARGIN
# Sign-off's timer read 320.08 ps of slew at SS on a send register's D pin (u_send_relay3.data_q[309]), over
# the cell's 320 ps, where the routed repair, on its own extraction, had found no limit broken. Limits are
# repaired once more with 5% of each slew limit in hand, which that extraction's few ps can't cross.
repair_design -slew_margin 5

# LISTED HOLD ENDPOINTS
# The routed repair judges hold on its own extraction, which put two dispatch inputs of EU 1 some 7 ps
# better than the final stage's corner timing did (u_dispatch1.tail_q[24] -6.7 ps at FF there; this session
# reads -6.6 ps on the final stage's parasitics before the repair, which then starts from +0.7 ps), so it
# left them. Every endpoint that the corner timing lists under 4 ps of hold, in either mode and at any
# corner, gets delay cells beside its register until it has gained, as read here, what it lacks of 4 ps;
# a cell that would take its setup under 8 ps is taken out again. About two dozen endpoints qualify.
set hold_ends [listed_endpoints hold [glob $build/6_final_corner_timing/*_??.rpt]]
unset_dont_use {HB*xp67_ASAP7_75t_*}
set hold_mended [mend_hold_endpoints $hold_ends 4 8]
restrict_cells
puts "eco: $hold_mended listed hold endpoints mended"
release_repair_cells
place_changes $before
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# SLEW ON THE FINAL WIRES
# The last route can take a repaired net the long way: the slew repair above put a BUFx2 53 um before
# u_send_relay1.desc_q[3] in the base, the route gave it 33 fF of wire, and sign-off's extraction read
# 369 ps of slew at SS (limit 320) where the repair's own had found none over. The final wires are
# extracted exactly, limits are repaired once more with the same margin, and the nets that change are
# routed again.
extract_routed_wires_exactly
set before [placed_cells]
global_route -start_incremental
repair_design -slew_margin 5
release_repair_cells
place_changes $before
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
utilization_report $build/7_eco_utilization.rpt
save_stage $build 7_eco
