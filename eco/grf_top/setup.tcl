source flow/common.tcl
source eco/common.tcl

set design grf_top
set build build/rev2/grf_top
set flavours {L}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The revision's own partition, by its abstract and its model of this corner.
set partition grf_eu
set partition_views build/rev2/grf_eu/abstract
read_physical $flavours [list $partition_views/grf_eu.lef]
read_timing $corner $flavours [list $partition_views/grf_eu_$corner.lib]
