set timing_corners {SS FF}
source flow/grf_top/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
read_corner_parasitics $build/$stage.spef

source flow/checks.tcl
check_layout_result grf_top $build/${stage}_checks.rpt $build/${stage}_corner_timing $build/${stage}_drc.rpt
