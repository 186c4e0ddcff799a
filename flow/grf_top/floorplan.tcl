source flow/grf_top/setup.tcl
source flow/pins.tcl
source flow/scan_replace.tcl

read_verilog $build/1_synth.v
link_design $design
read_flow_constraints constraints/grf_top.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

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
set eu_master [[dict get $eus 0] getMaster]
set eu_width [microns [$eu_master getWidth]]
set eu_height [microns [$eu_master getHeight]]

# OUTLINE
# South to north: the spine, the row of six partitions and a strip of rows for the north port buffers.
# Channels and margins are multiples of 0.432 um, so every partition lands on the sites and M5 tracks.
set channel 5.184
set spine 96.12
set north_strip 6.48
set core_margin 1.08
set die_width [expr {6 * $eu_width + 7 * $channel}]
set die_height [expr {$spine + $eu_height + $north_strip}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# The core keeps clear of every edge, so that the M5 and M6 straps stay off the pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
        [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# The partitions stand in one row west to east, all facing north, on the spine.
dict for {eu inst} $eus {
    set x [expr {$channel + $eu * ($eu_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $spine] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The channels between the partitions stay plain: the rows beside them go, and the spine and the north strip
# keep theirs.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $channel \
    -halo_width_y 0.54 \
    -row_min_width 14

# NORTH PINS
# Each operand and result pin stands straight above the partition pin that it serves, on M5.
set north_y [expr {$die_height}]
dict for {eu inst} $eus {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(opnd|res)_} $name]} {
            continue
        }
        set x [microns [[$iterm getBBox] xCenter]]
        place_pin -pin_name eu${eu}_$name -layer M5 -location [list $x $north_y] -force_to_die_boundary
    }
}

# WEST AND EAST PINS
# All within the spine's height. Dispatch on M4, EU0 nearest the partitions, so that each bus leaves the
# spine before the next; the fabric on M6, with its clock and reset just below it.
set spine_middle [expr {$spine / 2}]
set dispatch {}
foreach eu {5 4 3 2 1 0} {
    lappend dispatch {*}[group_ports [list eu${eu}_disp_valid eu${eu}_disp_data eu${eu}_disp_ready]]
}
set m4_step 0.096
set dispatch_start [on_track [expr {$spine_middle - [row_length [llength $dispatch] $m4_step] / 2}] 0.012 0.048]
place_pin_row $dispatch M4 west $dispatch_start $m4_step

set m6_step 0.128
set fabric_in [bus_ports fab_in]
set fabric_start [on_track [expr {$spine_middle - [row_length [llength $fabric_in] $m6_step] / 2}] 0.016 0.064]
place_pin_row $fabric_in M6 west $fabric_start $m6_step
place_pin_row {fab_clk fab_rst_n} M6 west [expr {$fabric_start - 8 * $m6_step}] -$m6_step
place_pin_row [bus_ports fab_out] M6 east $fabric_start $m6_step

# SOUTH PINS
# core_clk at the centre; the top's own scan chains, the test controls, the core reset and return to its
# west; csr_clk, the register port and send to its east.
set m5_step 0.096
set centre [on_track [expr {$die_width / 2}] 0.012 0.048]
place_pin_row core_clk M5 south $centre 0
set south_west [concat {scan_en scan_mode} \
    {scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]} \
    [group_ports {core_rst_n ret_valid ret_eu ret_thread ret_reg ret_data ret_credit ret_link}]]
place_pin_row [lreverse $south_west] M5 south [expr {$centre - $m5_step}] -$m5_step
set south_east [group_ports {
    csr_clk csr_rst_n csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata
    snd_credit snd_link snd_valid snd_eu snd_desc snd_data
}]
place_pin_row $south_east M5 south [expr {$centre + $m5_step}] $m5_step

# Chains 0 to 7 enter u_eu0 and leave u_eu5, so their pins stand straight below those partitions' scan pins.
for {set chain 0} {$chain < 8} {incr chain} {
    foreach {port inst} [list scan_in [dict get $eus 0] scan_out [dict get $eus 5]] {
        set x [microns [[[$inst findITerm "$port\[$chain\]"] getBBox] xCenter]]
        place_pin -pin_name "$port\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}

# REGIONS
# Cells of the named instances stay inside a box of the spine, and other cells keep out of it, so no two
# boxes may overlap.
proc spine_region {name x y width height patterns} {
    global block dbu
    set box [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]] { expr {round($value * $dbu)} }]
    foreach region [$block getRegions] {
        foreach other [$region getBoundaries] {
            if {[lindex $box 0] < [$other xMax] && [lindex $box 2] > [$other xMin]
                && [lindex $box 1] < [$other yMax] && [lindex $box 3] > [$other yMin]} {
                error "floorplan: region $name overlaps [$region getName]"
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    puts [format "floorplan: %s holds %d cells at x = %.1f um" $name [llength [$group getInsts]] $x]
}

# The two fab_clk stages sit at a quarter and three quarters of the width, so the three wire segments of
# the ring are 25%, 50% and 25% of the die, to match their 50%, 100% and 50% budgets.
spine_region fabric_stage0 [expr {0.25 * $die_width}] $spine_middle 30.0 24.0 "u_fabric_stage0.*"
spine_region fabric_stage1 [expr {0.75 * $die_width}] $spine_middle 30.0 24.0 "u_fabric_stage1.*"

# The dispatch skid buffers answer ready at the west pins within the cycle, so they stay at the west edge.
set skid_width 40.0
set skid_x [expr {$core_margin + $skid_width / 2}]
spine_region dispatch $skid_x $spine_middle $skid_width [expr {$spine - 4.0}] "u_dispatch\[0-5\].*"

# The relays of each dispatch bus (u_dispatchN_relayJ) share its way from the skid buffers to the
# partition's dispatch pins evenly, in a band of the spine of its own, EU0 nearest the partitions as its
# pins are. A relay that would fall among the skid buffers stands just east of them.
set relay_counts {}
foreach inst [$block getInsts] {
    if {![regexp {^u_dispatch([0-5])_relay([0-9]+)\.} [$inst getName] -> eu relay]} {
        continue
    }
    if {![dict exists $relay_counts $eu] || [dict get $relay_counts $eu] <= $relay} {
        dict set relay_counts $eu [expr {$relay + 1}]
    }
}
set band [expr {($spine - $core_margin) / 6}]
set relay_width 30.0
set first_relay_x [expr {$core_margin + $skid_width + $relay_width / 2}]
dict for {eu inst} $eus {
    set pin_x [microns [[[$inst findITerm disp_valid] getBBox] xCenter]]
    set y [expr {$spine - ($eu + 0.5) * $band}]
    set relays [dict get $relay_counts $eu]
    for {set relay 0} {$relay < $relays} {incr relay} {
        set x [expr {max($first_relay_x, $skid_x + ($relay + 1) * ($pin_x - $skid_x) / ($relays + 1))}]
        spine_region dispatch${eu}_relay$relay $x $y $relay_width [expr {$band - 0.54}] "u_dispatch${eu}_relay$relay.*"
    }
}

# Each EU's return and send relays share a box in the EU's band, 40% of the way from the partition's
# return and send pins to the south centre: the wire to the partition counts against the port budget, and
# the wire to the centre has the whole cycle.
set centre_x [expr {$die_width / 2}]
set message_width 70.0
dict for {eu inst} $eus {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^(ret|snd)_data} [[$iterm getMTerm] getName]]} {
            lappend pins [microns [[$iterm getBBox] xCenter]]
        }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set x [expr {$pin_x + 0.4 * ($centre_x - $pin_x)}]
    set y [expr {$spine - ($eu + 0.5) * $band}]
    spine_region message$eu $x $y $message_width [expr {$band - 0.54}] \
        [list "u_return_relay$eu.*" "u_send_relay$eu.*"]
}

# POWER
source flow/grf_top/pdn.tcl

# SCAN
replace_scan_flops scan_en

utilization_report $build/2_floorplan_utilization.rpt
save_stage $build 2_floorplan
