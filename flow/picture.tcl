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
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -area $area -width $width $::env(PICTURE)
