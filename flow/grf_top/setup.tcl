source flow/common.tcl

set design grf_top
set build build/grf_top
set flavours {L}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The partition as a hardened block, by its abstract and its model of this corner.
set partition grf_eu
set partition_views build/grf_eu/abstract
read_physical $flavours [list $partition_views/grf_eu.lef]
read_timing $corner $flavours [list $partition_views/grf_eu_$corner.lib]
