source flow/common.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set flavours {L}

# CELLS AND MACROS
# The top takes the partition of its own revision, by the views written for the hand-off before it.
if {$level eq "grf_top"} {
    set partition_views $::env(PARTITION_VIEWS)
    read_physical $flavours [list $partition_views/grf_eu.lef]
    read_timing $corner $flavours [list $partition_views/grf_eu_$corner.lib]
} else {
    set sram fakeram7_64x256
    read_physical $flavours [list $platform/lef/$sram.lef]
    read_timing $corner $flavours [list $lib_dir/$sram.lib]
}

# LAYOUT
set layout $::env(BUILD)/$level/$::env(STAGE)
read_db $layout.odb
read_spef $layout.spef

# VIEWS
write_block_views $level constraints/$level.func.sdc $::env(VIEWS) $corner
