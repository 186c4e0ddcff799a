set timing_corners {SS FF}
source eco/grf_top/setup.tcl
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
keep_repaired_logic
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $platform/rcx_patterns.rules
read_corner_parasitics $build/6_final.spef
report_stage_timing $build/7_eco_before_timing.rpt

# REPAIR
# The routed repair places and routes its own changes. Delay cells for the dispatch inputs must go beside
# their registers at the west edge, where the buses enter, and a route of our own there did not close.
# Its own extraction reads the wires a few ps apart from sign-off's: with 4 ps of hold and no setup
# margin asked, hold ended 3.4 ps short at FF and the fabric stages 2.4 ps short at SS by sign-off's
# timing, so both margins were 8 ps; setup now asks 12, as in the base. The top's rows are under a tenth
# full, so setup repair may spend area freely.
remove_fillers

# PORT REGISTER CLOCKS
# The route stage's own extraction prices most nets quickly, and on it no port register lay more than
# 36 ps from the mean, while sign-off's extraction of the final stage put u_send_relay0.grant_q 42 ps and
# 14 groups of the dispatch relays' tail registers 40 to 42 ps after it, against sign-off's 41.7 ps. Here
# the timing is on the final stage's sign-off extraction, so the port register step (flow/port_clocks.tcl)
# runs again before the repair, in an incremental route of its own, for groups over 40 ps, judged over
# 36 ps. It may only add buffers (one, or two in a row) and may move no other flop by more than 3 ps:
# with the sizing and re-feeding of clock drivers also allowed, each change to the dispatch relays' shared
# trunk nets pushed the groups already mended past the limit again.
source flow/port_clocks.tcl
global_route -start_incremental
move_port_register_clocks core_clk 40 36 25 100 BUFx4f_ASAP7_75t_L {buffer pair} 3 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

allow_setup_area 50
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 4 8 0 12
restrict_cells

# The repair left a fabric segment 1.4 ps short at SS, with BUFx2 repeaters on 580 um. Its buffers are
# sized up by hand, the only cells that change, and routed again.
set setup_ends [listed_endpoints setup [list $build/6_final_corner_timing/func_SS.rpt]]
set setup_goals {}
# Only a register's own endpoints can have their clock moved; a partition pin (the reset into u_eu5 was
# listed at +0.8 ps) has only its buffers sized.
dict for {endpoint slack} $setup_ends {
    set cell [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
    if {$slack < 3 && [get_pins -quiet $cell/CLK] ne ""} {
        dict set setup_goals $endpoint [expr {[pin_slack $endpoint max] + 3 - $slack}]
    }
}
set before [placed_cells]
global_route -start_incremental
upsize_path_buffers $setup_ends 3

# EARLY REGISTERS
# The tree can clock an input register far ahead of the port reference (u_return.valid_q[4] 100 ps ahead,
# and 8 ps short after its buffers were sized). Such a register gets a buffer in front of its clock pin, as
# in the partition's ECO, while its clock stays within 38 ps after the mean arrival, and the pins whose hold
# the later clock takes are held to 8 ps.
set moved_pins [delay_capture_clocks $setup_goals 3 8 38 BUFx2_ASAP7_75t_L]
unset_dont_use {HB*xp67_ASAP7_75t_*}
mend_hold_endpoints $moved_pins 8 8
restrict_cells

# SLEW MARGIN
# As in the base: sign-off's timer read a send register's D pin 0.08 ps over its 320 ps slew limit at SS
# where the routed repair's own extraction found none broken, so limits are repaired once more with 5% of
# each slew limit in hand.
repair_design -slew_margin 5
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

# HOLD ON THE FINAL WIRES
# The steps after the routed repair can take hold from a scan input: u_return_relay2.data_q[507]/SI ended
# 0.14 ps short at FF in sign-off, where the routed repair had left every endpoint 8 ps or more. Endpoints
# under 6 ps on the exact extraction get delay cells back to 8 ps, with setup kept above 8 ps.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 6 -group_path_count 200 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "eco: [dict size $hold_ends] endpoints under 6 ps of hold on the exact extraction"
unset_dont_use {HB*xp67_ASAP7_75t_*}
mend_hold_endpoints $hold_ends 8 8
restrict_cells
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
