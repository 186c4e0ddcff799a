set timing_corners {SS FF}
source flow/grf_top/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $platform/rcx_patterns.rules

# TEST MODE NETS
# Both modes hold scan_mode constant, so no repair sees the nets behind it, yet sign-off limits their slew.
# Without the constant, repair sizes the inverter that fans scan_mode out to the reset synchronizers.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# GLOBAL ROUTE
# The spine carries the dispatch, return, send and fabric buses side by side, and with the platform's
# reserve of a quarter of each layer the first route crowded the east edge of the dispatch region. The
# cells are sparse here (6% of the rows), so the long-haul layers keep only a tenth back. The route stops
# the run if it can't end without overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/5_route_global_timing.rpt

# Nothing is repaired on the global routes. Their detours put the clock trunk up to 300 ps late and long
# buses onto M2, which the routed wires don't bear out, and the buffers that this asked for, for hold and
# for setup alike, overflowed the spine. The layout goes to detailed routing as the tree left it and is
# repaired on extracted wires.

# DETAILED ROUTE
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $build/5_route_antenna.rpt
extract_routed_wires
report_stage_timing $build/5_route_detailed_timing.rpt
save_stage $build 5_route_detailed

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths within 41.7 ps of the mean clock arrival at the top's
# registers. Routed, one branch of the tree came out 50 to 74 ps late at three return-relay registers
# (u_return.valid_q[1] and [2], u_return.credit_q[1]; +6 ps on the tree stage's estimate): the trunk net
# that feeds their leaf buffers spans 170 um, and its far pins see 95 to 125 ps of slew.
# Port registers more than 36 ps from the mean, in groups by the net that clocks them, move to another net
# of the tree or get clock buffers of their own, whichever leaves the port registers least over 30 ps and
# moves no other flop by more than 4 ps (flow/port_clocks.tcl). This comes before the routed repair,
# which then sizes their data paths and places hold cells for the clocks as they end up.
source flow/port_clocks.tcl
global_route -start_incremental
move_port_register_clocks core_clk 36 30 10 100 BUFx4f_ASAP7_75t_L {straight buffer pair size} 4 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
extract_routed_wires

# ROUTED CLOCK TREE
# The tree is balanced on estimated wires. Routed, the short branches near the root came out up to 40 ps
# sooner and the long ones to the far relays a little later, so the top's flops spread from 630 to 711 ps at
# SS where the tree had left them between 666 and 711, and the worst setup paths ran from a late relay into
# an early send or return register, with clock paths that part near the root. The layout tool's evening
# of a routed tree took the core clock's skew from 96 to 84 ps here, but it slows the
# early leaves by weaker drive: clock-pin slew rose from 57 to 78 ps at SS and 72 ps at TT, over
# sign-off's 60, so it is not used, and the routed repair below keeps a setup margin instead.

# ROUTED TIMING
# The repair also moves the clocks of late registers, which puts the top's flops later than the tree
# left them. Setup is repaired to 10 ps over the aim, which the sign-off timer and a rebuild then cannot
# take below 5 ps.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 6 0 1 10
restrict_cells
extract_routed_wires

# PARTITION CLOCK PINS
# On the routed wires a partition's flops can lie up to 40 ps ahead of the top's. Each such pin gets delay
# buffers at about 20 ps apiece, which a last repair routes; it leaves the clocks as they are.
set file [open $partition_views/grf_eu_SS.clock]
regexp {mean_arrival_ps ([0-9.]+)} [read $file] -> insertion
close $file
set target [mean_flop_arrival core_clk]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
global_route -start_incremental
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set name [$inst getName]
    set offset [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $insertion - $target}]
    set count [expr {$offset < -10 ? round(-$offset / 20.0) : 0}]
    set box [[$inst findITerm core_clk] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]
    for {set added 0} {$added < $count} {incr added} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/core_clk] -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    puts [format "clock: %s flops %+.1f ps from the top's mean %.1f ps, %d buffers added" $name $offset $target $count]
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 2 8 0 10
restrict_cells
extract_routed_wires
report_stage_timing $build/5_route_timing.rpt
utilization_report $build/5_route_utilization.rpt
save_stage $build 5_route
