source flow/grf_eu/setup.tcl
source flow/pins.tcl
source flow/scan_replace.tcl

read_verilog $build/1_synth.v
link_design $design
read_flow_constraints constraints/grf_eu.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set sram_area [expr {8 * $sram_width * $sram_height}]

# OUTLINE
# The height holds the stack of four banks and the two strips; the width follows from the cells at their
# scan size and the SRAMs at the starting utilization. The width is a multiple of 0.432 um, where the sites
# (0.054) and the M5 tracks (0.048) meet, so that every copy of the block lands on the top's grids.
set utilization 0.54
set die_height 230.04
set core_margin 1.08
set core_height [expr {$die_height - 2 * $core_margin}]
set cell_area [scan_cell_area]
set raw_width [expr {($cell_area + $sram_area) / $utilization / $core_height}]
set die_width [expr {0.432 * ceil($raw_width / 0.432)}]
puts [format "floorplan: cells %.1f um2 at scan size, SRAMs %.1f um2, die %.3f x %.3f um" \
    $cell_area $sram_area $die_width $die_height]

# The core stops short of the north and south edges, so that the M5 straps keep clear of the M5 pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# BANKS
# Two columns of four, flush with the west and east edges, with their pins towards the central channel.
# Banks run as a ring, 0 to 3 down the west column and 4 to 7 up the east column, so the two banks of every
# register window are neighbours. The stack sits nearer the north edge, because the south strip holds the
# queue, decode, issue, tags, return and send. Stacked banks stand 0.432 um apart: touching, the lowest read
# pin of the upper bank lay 0.048 um from the M4 obstruction of the lower one, inside M4's wide-metal spacing,
# and the gap keeps the pins on the M2 to M5 tracks.
set north_strip 13.68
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

# KEEP-OUTS
# Rows stop 2.16 um from the channel side of each column, for the routes into the SRAM pins, and one rail
# pair above and below each stack.
set halo_x 2.16
set halo_y 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# PINS
# North edge, M5: operands out and results in, for the execution pipes that abut it.
# South edge, M5: the clock at the centre; dispatch, controls, scan and return to its west, send to its east.
set pin_step 0.096

set north [group_ports {
    opnd_data0 opnd_data1 opnd_data2 opnd_info opnd_valid opnd_credit
    res_credit res_link res_valid res_info res_data
}]
set north_start [on_track [expr {($die_width - [row_length [llength $north] $pin_step]) / 2}] 0.012 0.048]
place_pin_row $north M5 north $north_start $pin_step

set centre [on_track [expr {$die_width / 2}] 0.012 0.048]
place_pin_row core_clk M5 south $centre 0
set south_west [group_ports {
    disp_valid disp_data disp_credit cmp_enable cmp_event core_rst_n scan_en scan_in scan_out
    ret_valid ret_thread ret_reg ret_data ret_credit
}]
place_pin_row [lreverse $south_west] M5 south [expr {$centre - $pin_step}] -$pin_step
set south_east [group_ports {snd_req snd_gnt snd_valid snd_desc snd_data}]
place_pin_row $south_east M5 south [expr {$centre + $pin_step}] $pin_step

# POWER
source flow/grf_eu/pdn.tcl

# SCAN
replace_scan_flops scan_en

utilization_report $build/2_floorplan_utilization.rpt
save_stage $build 2_floorplan
