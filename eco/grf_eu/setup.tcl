source flow/common.tcl
source eco/common.tcl

set design grf_eu
set build build/rev2/grf_eu
set flavours {L}
set sram fakeram7_64x256
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_physical $flavours [list $platform/lef/$sram.lef]
read_timing $corner $flavours [list $lib_dir/$sram.lib]
