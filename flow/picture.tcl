source flow/common.tcl
read_physical {L} [split $::env(MACRO_LEFS)]
read_def build/$::env(LEVEL)/$::env(STAGE).def

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $area -width 1200 $::env(PICTURE)
