source eco/grf_eu/setup.tcl

# FROZEN NETLIST
# BASE names the base's final stage, without its extension.
set base $::env(BASE)
read_verilog $base.v
link_design $design
read_flow_constraints constraints/grf_eu.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_layout_cells

# SRAMS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        error "floorplan: SRAM [$inst getName] is not in g_bank"
    }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: banks [dict keys $banks], expected 0 to 7"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# OUTLINE
# The base's width, and the height at which the synthesized cells at their scan size and the SRAMs fill 57%
# of the core. The north edge comes down by the difference, and the south edge stays at 0.
set base_layout [read_base_layout $base.def {}]
lassign [dict get $base_layout die] base_x1 base_y1 base_x2 base_y2
set die_width [expr {double($base_x2 - $base_x1) / $dbu}]
set die_height 217.89
set drop [expr {$base_y2 - $base_y1 - round($die_height * $dbu)}]
set core_margin 1.08
puts [format "floorplan: die %.3f x %.3f um, north edge %.3f um lower" $die_width $die_height \
    [expr {double($drop) / $dbu}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# BANKS
# The columns and the ring order are the base's. Both strips give up the same share of their depth, so the
# north strip is 9.45 um instead of 13.68. That also keeps the stack's bottom on a multiple of 0.144 um, as
# in the base, which puts every SRAM pin on the M2 and M4 tracks.
set north_strip 9.45
set bank_gap 0.432
set bank_pitch [expr {$sram_height + $bank_gap}]
set stack_top [expr {$die_height - $core_margin - $north_strip}]
set stack_bottom [expr {$stack_top - 4 * $sram_height - 3 * $bank_gap}]
foreach bank {0 1 2 3} {
    set y [expr {$stack_bottom + (3 - $bank) * $bank_pitch}]
    place_macro -macro_name [[dict get $banks $bank] getName] -location [list 0 $y] -orientation MY -exact
}
foreach bank {4 5 6 7} {
    set y [expr {$stack_bottom + ($bank - 4) * $bank_pitch}]
    set x [expr {$die_width - $sram_width}]
    place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation R0 -exact
}
foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: bank stack from %.3f to %.3f um, south strip %.3f um" $stack_bottom $stack_top \
    [expr {$stack_bottom - $core_margin}]]

# KEEP-OUTS
set halo_x 2.16
set halo_y 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# PINS
copy_base_pins $base_layout $drop

# POWER
source flow/grf_eu/pdn.tcl

utilization_report $build/2_floorplan_utilization.rpt
save_stage $build 2_floorplan
