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

proc read_timing {corner flavours macro_libs} {
    foreach lib [corner_libraries $corner $flavours] {
        read_liberty $lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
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
