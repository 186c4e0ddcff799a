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
# PICTURE_NETS=0 leaves the wires out, so that rows, cells and macros show. PICTURE_GROUPS lists instance
# name patterns, each group drawn in a highlight colour of its own (the crossbar's gather units, say).
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "0"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
if {[info exists ::env(PICTURE_GROUPS)] && $::env(PICTURE_GROUPS) ne ""} {
    set group 0
    foreach pattern $::env(PICTURE_GROUPS) {
        select -type Inst -name $pattern -highlight $group
        incr group
    }
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -area $area -width $width $::env(PICTURE)
