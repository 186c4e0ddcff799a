source eco/grf_eu/setup.tcl

read_db $build/2_floorplan.odb
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
restrict_cells
keep_repaired_logic
set_routing_layers -signal M2-M6 -clock M4-M6

# PLACEMENT
# The scan chains keep the base's order, so the placement has nothing to stitch and goes straight to the
# timing-driven pass.
global_placement -timing_driven -routability_driven -density 0.60
buffer_ports
estimate_parasitics -placement

# Long wires get a repeater every 100 um, so the reads from the far banks (about 110 um) get one.
repair_design -max_wire_length 100
repair_timing -setup
detailed_placement
check_placement

utilization_report $build/3_place_utilization.rpt
save_stage $build 3_place
