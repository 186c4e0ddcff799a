set timing_corners {SS FF}
source flow/grf_eu/setup.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_eu.func.sdc
set_wire_values
read_spef $build/6_final.spef

source flow/checks.tcl
check_layout_result grf_eu $build/6_final_checks.rpt
