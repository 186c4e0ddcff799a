set level $::env(LEVEL)
set stage $::env(STAGE)
set mode $::env(MODE)
source flow/$level/setup.tcl

read_db $build/$stage.odb
set_wire_values
report_mode_timing constraints/$level.$mode.sdc $build/${stage}_timing_$mode.rpt
