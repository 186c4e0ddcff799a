source eco/grf_top/setup.tcl

read_db $build/2_floorplan.odb
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
keep_repaired_logic
set_routing_layers -signal M2-M7 -clock M4-M7

# PLACEMENT
# The scan chains keep the base's order, so the placement has nothing to stitch.
global_placement -timing_driven -routability_driven -density 0.60
buffer_ports
estimate_parasitics -placement

# Long wires are repeated every 150 um, about the shortest spacing at which repeaters still pay on M4 to M7.
repair_design -max_wire_length 150
repair_timing -setup
release_repair_cells
detailed_placement
check_placement

utilization_report $build/3_place_utilization.rpt
save_stage $build 3_place
