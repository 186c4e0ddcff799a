# The scan twin of a plain flip-flop master, or "" for any other master. ASAP7 has scan flops with QN only
# and none with an asynchronous reset, so only DFFHQN and DFFLQN have twins.
proc scan_master_name {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavour]} {
        return SDF${edge}x${size}_ASAP7_75t_$flavour
    }
    return ""
}

# Area in um2 of the standard cells once every flop is its scan twin, macros left out.
proc scan_cell_area {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_master_name [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Replace each plain flop by its scan twin under the same name, keep its data, clock and output nets and its
# placement group, and join every scan enable to the enable port. The scan inputs stay open until the chains
# are stitched.
proc replace_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set replaced 0
    foreach inst [$block getInsts] {
        set twin [scan_master_name [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr replaced
    }
    puts "scan: $replaced flops replaced by scan flops"
    return $replaced
}
