set timing_corners {SS FF}
source eco/grf_top/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
keep_repaired_logic
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $platform/rcx_patterns.rules

# TEST MODE NETS
# Both modes hold scan_mode constant, so no repair sees the nets behind it, yet sign-off limits their slew.
# Without the constant, repair sizes the inverter that fans scan_mode out to the reset synchronizers.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# PARTITION ROW
# No signal net has pins both south and north of the partitions, and the partitions' abstract blocks M1 to
# M6 over them but not M7. Left open, the router took 24 nets of the send bus between u_send_relay0 and
# u_send_relay1 up M7 over u_eu1, along the north strip and down again, about 440 um of wire each, where
# the base's route kept every spine net within 3 um of the partitions' south edge. The routed repair then
# buffered those wires where they ran, so its slew buffers stood in the north strip, and
# u_send_relay0.data_q[393] to u_send.data_q[393] came out at -54.3 ps at SS. The whole row of partitions
# and the channels beside them are obstructed on the signal layers, from 2 um above the partitions' south
# edge to 2 um below their north edge, so that the spine's buses stay in the spine; the pins on both edges
# keep their access.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set row_bottom {}
set row_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend row_bottom [[$inst getBBox] yMin]
        lappend row_top [[$inst getBBox] yMax]
    }
}
set row_bottom [lsort -unique -integer $row_bottom]
set row_top [lsort -unique -integer $row_top]
if {[llength $row_bottom] != 1 || [llength $row_top] != 1} {
    error "route: the partitions don't stand in one row ($row_bottom to $row_top)"
}
foreach layer {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [expr {$row_bottom + $margin}] \
        [$core xMax] [expr {$row_top - $margin}]
}
puts [format "route: signal layers obstructed over the partitions' row, %.1f to %.1f um" \
    [expr {double($row_bottom + $margin) / [$block getDbUnitsPerMicron]}] \
    [expr {double($row_top - $margin) / [$block getDbUnitsPerMicron]}]]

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
# registers. Routed, the tree came out 66 ps late at a send relay's grant register (u_send_relay0.grant_q,
# the last of scan chain 8) and 42 to 46 ps late at the dispatch relays' count and ready registers. These
# share leaf nets fed over 70 um of trunk with 75 ps of slew, which no buffer of their own avoids, so the
# revision also allows sizing the driver of a group's driver and feeding a group's driver from another net.
# Port registers more than 36 ps from the mean, in groups by the net that clocks them, move to another net
# of the tree or get clock buffers of their own, whichever leaves the port registers least over 30 ps and
# moves no other flop by more than 5 ps (flow/port_clocks.tcl). This comes before the routed repair,
# which then sizes their data paths and places hold cells for the clocks as they end up.
source flow/port_clocks.tcl
global_route -start_incremental
move_port_register_clocks core_clk 36 30 10 100 BUFx4f_ASAP7_75t_L {straight buffer pair size parent feed} 5 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
extract_routed_wires

# ROUTED TIMING
# The repair also moves the clocks of late registers, which puts the top's flops later than the tree
# left them. Setup is repaired to 10 ps over the aim, as in the base.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 6 0 1 10
restrict_cells
extract_routed_wires

# PARTITION CLOCK PINS
# On the routed wires a partition's flops can lie up to 40 ps ahead of the top's. Each such pin gets delay
# buffers at about 20 ps apiece, which a last repair routes; it leaves the clocks as they are. The western
# partition's pin can also come out late: its branch runs the longest trunk wires, which the clock-tree
# stage's estimate put 27 ps shorter in delay than the route made them (u_eu0 +0.8 ps at the tree, +35.4 ps
# routed, over the 30 ps that the clock balance check allows). A pin late by more than 15 ps loses the delay
# buffers that the tree stage put before it, about 30 ps apiece with the pin's load.
set file [open $partition_views/grf_eu_SS.clock]
regexp {mean_arrival_ps ([0-9.]+)} [read $file] -> insertion
close $file
set target [mean_flop_arrival core_clk]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
# The partitions are listed first, since a buffer removed below would stay in a list of all instances.
set partition_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_insts $inst
    }
}
global_route -start_incremental
foreach inst $partition_insts {
    set name [$inst getName]
    set offset [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $insertion - $target}]
    set count [expr {$offset < -10 ? round(-$offset / 20.0) : 0}]
    set removed 0
    while {$offset > 15 + 30 * $removed} {
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
            [get_nets -of_objects [get_pins $name/core_clk]] -filter "direction == output"]]
        if {$driver eq "" || ![string match ${name}_clock_delay* [get_name $driver]]} {
            break
        }
        remove_buffers [get_name $driver]
        incr removed
    }
    set box [[$inst findITerm core_clk] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]
    for {set added 0} {$added < $count} {incr added} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/core_clk] -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    puts [format "clock: %s flops %+.1f ps from the top's mean %.1f ps, %d buffers added, %d removed" $name \
        $offset $target $count $removed]
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# The last round keeps 14 ps of hold. Sign-off counts the input delays from another register near the mean
# arrival than this session does, and with 8 ps it found the south return inputs 4.8 ps short at FF.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed 2 14 0 10
restrict_cells
extract_routed_wires
report_stage_timing $build/5_route_timing.rpt
utilization_report $build/5_route_utilization.rpt
save_stage $build 5_route
