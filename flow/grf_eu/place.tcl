source flow/grf_eu/setup.tcl
source flow/scan_stitch.tcl

read_db $build/2_floorplan.odb
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# FIRST PLACEMENT
global_placement -density 0.60

# SCAN CHAINS
# Eight chains of equal length, each in its own slice of the block from west to east, running up and down
# the slice so that it starts and ends at the south edge, where the scan pins are.
set points [lmap chain {0 1 2 3 4 5 6 7} { port_point "scan_in\[$chain\]" }]
set chains [chains_by_slices [scan_flops] $points]
for {set chain 0} {$chain < 8} {incr chain} {
    stitch_chain [lindex $chains $chain] [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]"
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density 0.60
buffer_ports
estimate_parasitics -placement

# Long wires get a repeater every 100 um, so the reads from the far banks (about 110 um) get one.
repair_design -max_wire_length 100
repair_timing -setup
detailed_placement
check_placement

utilization_report $build/3_place_utilization.rpt
save_stage $build 3_place
