source eco/grf_top/setup.tcl

# FROZEN NETLIST
# BASE names the base's final stage, without its extension.
set base $::env(BASE)
read_verilog $base.v
link_design $design
read_flow_constraints constraints/grf_top.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_layout_cells

# PARTITIONS
set eus {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    if {![regexp {^u_eu([0-9]+)$} [$inst getName] -> eu]} {
        error "floorplan: partition [$inst getName] is not u_euN"
    }
    dict set eus $eu $inst
}
if {[lsort -integer [dict keys $eus]] ne {0 1 2 3 4 5}} {
    error "floorplan: partitions [dict keys $eus], expected u_eu0 to u_eu5"
}
set eu_height [[[dict get $eus 0] getMaster] getHeight]

# OUTLINE
# The base's width. The partitions keep their places in the base, so the spine and the channels stay as they
# were, and the strip of top rows above them keeps its depth, so the north edge comes down by exactly what
# the partitions lost.
set base_layout [read_base_layout $base.def [list $partition]]
lassign [dict get $base_layout die] base_x1 base_y1 base_x2 base_y2
set spine_top {}
dict for {name cell} [dict get $base_layout cells] {
    lappend spine_top [lindex $cell 2]
}
set spine_top [lsort -unique $spine_top]
if {[llength $spine_top] != 1} {
    error "floorplan: the base's partitions stand at y = $spine_top"
}
set north_strip [expr {round(6.48 * $dbu)}]
set die_height [expr {$spine_top + $eu_height + $north_strip}]
set drop [expr {$base_y2 - $die_height}]
set core_margin 1.08
set die_width [expr {double($base_x2 - $base_x1) / $dbu}]
set die_height [expr {double($die_height) / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, north edge %.3f um lower" $die_width $die_height \
    [expr {double($drop) / $dbu}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
        [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

dict for {eu inst} $eus {
    set name [$inst getName]
    if {![dict exists $base_layout cells $name]} {
        error "floorplan: the base layout has no $name"
    }
    lassign [dict get $base_layout cells $name] master x y orient
    if {$orient ne "N"} {
        error "floorplan: $name has orientation $orient in the base"
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The channels between the partitions stay plain.
set channel 5.184
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $channel \
    -halo_width_y 0.54 \
    -row_min_width 14

# PINS
copy_base_pins $base_layout $drop

# REGIONS
# The spine is the base's, so its regions come over as they were, each with the cells of its group that the
# frozen netlist still holds. Repair buffers of the base are gone, and new ones find their own regions.
dict for {name box} [dict get $base_layout regions] {
    if {[lindex $box 3] > $spine_top} {
        error "floorplan: region $name reaches above the spine"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
}
dict for {name group} [dict get $base_layout groups] {
    lassign $group region_name members
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
        error "floorplan: group $name names no region"
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        set inst [$block findInst $member]
        if {$inst ne "NULL"} {
            $group addInst $inst
        }
    }
    puts [format "floorplan: %s holds %d cells" $name [llength [$group getInsts]]]
}

# POWER
source flow/grf_top/pdn.tcl

utilization_report $build/2_floorplan_utilization.rpt
save_stage $build 2_floorplan
