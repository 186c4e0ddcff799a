source tools/layout_hooks.tcl

# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# Liberty files of one corner (SS, TT or FF) for each threshold flavour (L, SL).
proc corner_libraries {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc read_physical {flavours macro_lefs} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# A stage script that sets timing_corners before it sources its setup reads every corner named there, in
# timing scenes of the same names. A macro's view of another corner differs only by the corner in its name.
proc read_timing {corner flavours macro_libs} {
    global timing_corners
    if {![info exists timing_corners]} {
        foreach lib [corner_libraries $corner $flavours] {
            read_liberty $lib
        }
        foreach lib $macro_libs {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$timing_corners
    foreach each $timing_corners {
        foreach lib [corner_libraries $each $flavours] {
            read_liberty -corner $each $lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $each [string map [list _$corner. _$each.] $lib]
        }
    }
}

# Cells that the layout steps may not add.
proc restrict_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL* DFFASRHQN*}
}

# WIRES
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
}

# CONSTRAINTS
# The layout steps time the functional SDC with the scan enable left free, so that the scan paths between
# registers get hold repair too. The enable itself is a quasi-static test signal, which the sign-off modes
# hold by case analysis, so its own paths are not timed here.
proc read_flow_constraints {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# A session that reads one mode's SDC after another's clears the scan enable's case analysis first, since
# read_sdc adds to what is set: the functional mode holds the enable at the port, the shift mode at the scan
# flops' SE pins.
proc clear_scan_enable_cases {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# REGIONS
# Repair gives its new buffers the region of the cell that they serve, so that legalization would pull a
# repeater of a long wire back into that region. Such cells leave their groups before legalization; the
# groups keep only the cells of the design's own instances (u_*).
proc release_repair_cells {} {
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![string match u_* [$inst getName]]} {
                $group removeInst $inst
            }
        }
    }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner reads the same file, each by name.
proc read_corner_parasitics {spef} {
    global timing_corners
    if {![info exists timing_corners]} {
        read_spef $spef
        return
    }
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
}

# STAGES
proc save_stage {dir stage} {
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
    write_verilog $dir/$stage.v
}

proc utilization_report {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    set macros 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set out [open $file w]
    puts $out [format "core_area_um2 %.1f" [expr {$core_area / $units}]]
    puts $out [format "cell_area_um2 %.1f" [expr {$cells / $units}]]
    puts $out [format "macro_area_um2 %.1f" [expr {$macros / $units}]]
    puts $out [format "tap_area_um2 %.1f" [expr {$taps / $units}]]
    puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros + $taps) / $core_area}]]
    close $out
}

# TIMING REPORTS
# One mode's SDC on the present layout: worst paths, WNS and TNS at the loaded corner.
proc report_mode_timing {sdc file} {
    read_sdc $sdc
    estimate_parasitics -placement
    set out [open $file w]
    puts $out "sdc $sdc"
    puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    close $out
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $file
}

# CLOCK TREE
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# clock pins are therefore taken off before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {master pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        $iterm disconnect
        lappend detached [list $iterm $net]
    }
    puts "clock: [llength $detached] macro clock pins taken off the clock"
    return $detached
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each macro clock pin gets a buffer of its own beside the pin, fed from a net of the register tree near it.
# Of the nets within reach, those whose arrival comes closest to the registers' mean are tried in turn, each
# timed with the new buffer in place, and the one that lands nearest the mean (less lead) is kept.
proc attach_macro_clocks {detached master lead reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
    set buffer [[ord::get_db] findMaster $master]
    set trees {}
    foreach root [lsort -unique [lmap item $detached { lindex $item 1 }]] {
        dict set trees $root [clock_tree_nets $root]
    }
    foreach item $detached {
        lassign $item iterm root
        set macro [$iterm getInst]
        set x [[$iterm getBBox] xCenter]
        set y [[$iterm getBBox] yCenter]
        set candidates {}
        foreach net [dict get $trees $root] {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
                continue
            }
            set inst [$driver getInst]
            set distance [expr {double(abs([[$inst getBBox] xCenter] - $x) + abs([[$inst getBBox] yCenter] - $y)) / $dbu}]
            if {$distance > $reach} {
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            # About 30 ps for the new buffer, and 0.15 ps/um for the wire to it.
            lappend candidates [list [expr {abs($arrival + 30.0 + 0.15 * $distance - $target)}] $net]
        }
        if {![llength $candidates]} {
            error "clock: no tree net within $reach um of [$macro getName]"
        }

        # Beside the pin, off the macro's halo; legalization finds the site.
        set name "[$macro getName]_clock"
        set copy [odb::dbInst_create $block $buffer $name]
        set out_net [odb::dbNet_create $block "${name}_net"]
        $out_net setSigType CLOCK
        [$copy findITerm Y] connect $out_net
        $iterm connect $out_net
        set macro_box [$macro getBBox]
        set step [expr {round(2.5 * $dbu)}]
        set copy_x [expr {$x <= [$macro_box xCenter] ? [$macro_box xMin] - $step - [$buffer getWidth] : [$macro_box xMax] + $step}]
        $copy setLocation $copy_x [expr {min($y, [$macro_box yMax] - [$buffer getHeight])}]
        $copy setPlacementStatus PLACED
        global_connect

        set best ""
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
            set net [lindex $candidate 1]
            [$copy findITerm A] connect $net
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
                set best [list $arrival $net]
            }
            [$copy findITerm A] disconnect
        }
        lassign $best arrival net
        [$copy findITerm A] connect $net
        puts [format "clock: %s from %s at %.1f ps, aim %.1f ps" [$macro getName] [$net getName] $arrival $target]
    }
    estimate_parasitics -placement
}

# Nets of a clock's tree that no clock gate lies before.
proc clock_tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} {
                continue
            }
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $found
}

# PORT REGISTERS
# Whether an input port other than a clock reaches a register's data input through at most depth cells of
# logic; buffers and inverters don't count.
proc fed_by_port {register depth} {
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set frontier [list [list $register 0]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item cell level
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$cell eq $register && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set net [$iterm getNet]
            foreach port [$net getBTerms] {
                if {[$port getName] ni $clocks} {
                    return 1
                }
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [dict exists $seen [[$driver getInst] getName]]} {
                continue
            }
            set source [$driver getInst]
            dict set seen [$source getName] 1
            set next [expr {[is_repeater $source] ? $level : $level + 1}]
            if {$next < $depth} {
                lappend frontier [list $source $next]
            }
        }
    }
    return 0
}

# An output's register that placement left more than limit um from the pin goes beside the pin, with the
# buffers and inverters between them, so that the port path fits the partition's share of the cycle. A
# register that an input port also feeds stays, since it already lies between the two pins.
proc pull_output_registers {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {round(2.0 * $dbu)}]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        set chain {}
        set driver [net_driver [$port getNet]]
        while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            lappend chain [$driver getInst]
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set register [$driver getInst]
        if {[fed_by_port $register 2]} {
            continue
        }
        set pin [$port getBBox]
        set x [$pin xCenter]
        set y [$pin yCenter]
        set distance [expr {abs([[$register getBBox] xCenter] - $x) + abs([[$register getBBox] yCenter] - $y)}]
        if {$distance <= $limit * $dbu} {
            continue
        }
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
        foreach inst [concat [list $register] $chain] {
            $inst setLocation $x $y
        }
        puts [format "place: %s beside %s, %.1f um from it" [$register getName] [$port getName] \
            [expr {double($distance) / $dbu}]]
        incr moved
    }
    return $moved
}

# STAGE REPORTS
# Setup and hold at every corner of the session, the clock's skew and latency, and the worst paths.
proc report_stage_timing {file} {
    global timing_corners
    set out [open $file w]
    foreach corner $timing_corners {
        puts $out [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -scene $corner]]
        puts $out [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -scene $corner]]
        puts $out [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -scene $corner]]
        puts $out [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -scene $corner]]
    }
    close $out
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $file
}

# BLOCK VIEWS
# A Liberty model of the loaded corner, and at the slow corner the abstract LEF. The top drives the ports
# itself, so the model's SDC leaves out the driving cells, and the scan enable stays free, so that the model
# has the scan paths for the top's shift mode too.
proc write_block_views {design sdc views corner} {
    file mkdir $views
    set model_sdc $views/${design}_$corner.model.sdc
    set source [open $sdc]
    set target [open $model_sdc w]
    set driving_cells {}
    foreach line [split [read $source] \n] {
        if {[string match set_driving_cell* $line]} {
            lappend driving_cells $line
        } else {
            puts $target $line
        }
    }
    close $source
    close $target

    set ::clock_tree_built 1
    read_sdc $model_sdc
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }

    # The model gives only the earliest and latest arrival behind the clock pin, so the mean arrival at the
    # flops, which the top balances its own flops against, goes beside it. The top drives the clock pin with
    # a cell of its tree, so the SDC's driving cells come back for this.
    foreach line $driving_cells {
        eval $line
    }
    set file [open $views/${design}_$corner.clock w]
    puts $file [format "mean_arrival_ps %.1f" [mean_flop_arrival [get_name [lindex [all_clocks] 0]]]]
    close $file
}

# Mean late arrival of a clock at its flops' clock pins; macros and clock gates are left out.
proc mean_flop_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The tree balances a hardened block by the latest arrival that its model gives behind the clock pin, which
# lies some way after the mean at its flops. Buffers go in front of the block's clock pin, one at a time, until
# the mean at its flops (the pin's arrival plus the mean insertion that its views give) comes within half a
# buffer of the mean at the top's own flops of that clock.
proc balance_block_clocks {master pin clock insertion buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [mean_flop_arrival $clock]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]
        set box [[$inst findITerm $pin] getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]
        set added 0
        set step 0.0
        while {1} {
            set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
            set offset [expr {$arrival + $insertion - $target}]
            if {$offset > -$step / 2 || $added >= 16} {
                break
            }
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/$pin] -location $location \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            estimate_parasitics -placement
            set step [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - $arrival}]
            incr added
        }
        puts [format "clock: %s pin at %.1f ps after %d buffers, flops %+.1f ps from the top's mean %.1f ps" \
            $name $arrival $added $offset $target]
    }
}
