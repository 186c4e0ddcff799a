proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The scan flops that a clock reaches, by the timer.
proc scan_flops_of_clock {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_x {inst} {
    return [[$inst getBBox] xCenter]
}

proc inst_y {inst} {
    return [[$inst getBBox] yCenter]
}

proc sort_by {key flops {order -increasing}} {
    set keyed [lmap flop $flops { list [$key $flop] [$flop getName] $flop }]
    return [lmap item [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
}

# The centre of a port's pin, in database units.
proc port_point {port_name} {
    set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Order flops along a snake of bands about band um wide: columns where they spread taller than wide, else
# rows. The snake starts at the corner nearest the point (the chain's pins) and, with an even number of
# bands, comes back to that side.
proc snake_order {flops point {band 10.0}} {
    lassign $point point_x point_y
    set xs [lmap flop $flops { inst_x $flop }]
    set ys [lmap flop $flops { inst_y $flop }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set x_first [expr {abs($point_x - $x_min) <= abs($point_x - $x_max) ? "-increasing" : "-decreasing"}]
    set y_first [expr {abs($point_y - $y_min) <= abs($point_y - $y_max) ? "-increasing" : "-decreasing"}]
    if {$y_max - $y_min >= $x_max - $x_min} {
        set across inst_x
        set across_order $x_first
        set along inst_y
        set along_order $y_first
        set extent [expr {$x_max - $x_min}]
    } else {
        set across inst_y
        set across_order $y_first
        set along inst_x
        set along_order $x_first
        set extent [expr {$y_max - $y_min}]
    }
    set reverse [dict create -increasing -decreasing -decreasing -increasing]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [expr {max(2, 2 * round(double($extent) / $dbu / $band / 2))}]
    set sorted [sort_by $across $flops $across_order]
    set total [llength $sorted]
    set order {}
    for {set index 0} {$index < $count} {incr index} {
        set part [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set direction [expr {$index % 2 ? [dict get $reverse $along_order] : $along_order}]
        lappend order {*}[sort_by $along $part $direction]
    }
    return $order
}

# Cut the flops into slices of equal size by x, west to east, one for each point, and order each slice as
# a snake from its point.
proc chains_by_slices {flops points} {
    set sorted [sort_by inst_x $flops]
    set total [llength $sorted]
    set count [llength $points]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [snake_order [lrange $sorted $first $last] [lindex $points $chain]]
    }
    return $chains
}

# The net on an output pin, made if the pin is open.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Move an output port onto a new driving net, and remove the tie cell that held it if nothing else reads it.
proc drive_port {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set readers 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        } else {
            incr readers
        }
    }
    if {$readers == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}

# Put the second stage of each synchronizer right behind its first stage, so that the first stage feeds
# nothing but the second, in the chain too, and no chain ends on a first stage.
proc synchronizers_together {flops} {
    set names [lmap flop $flops { $flop getName }]
    foreach flop $flops {
        set name [$flop getName]
        set at [string first first_q $name]
        if {$at < 0} {
            continue
        }
        set prefix "[string range $name 0 [expr {$at - 1}]]second_q"
        set second -1
        foreach other $names {
            incr second
            if {[string first $prefix $other] == 0} {
                break
            }
        }
        if {[string first $prefix [lindex $names $second]] != 0} {
            continue
        }
        set partner [lindex $flops $second]
        set flops [lreplace $flops $second $second]
        set names [lreplace $names $second $second]
        set first [lsearch -exact $names $name]
        set flops [linsert $flops [expr {$first + 1}] $partner]
        set names [linsert $names [expr {$first + 1}] [$partner getName]]
    }
    return $flops
}

# Stitch one chain: the input net into the first scan input, each QN into the next, the last QN to the port.
proc stitch_chain {flops in_net out_port} {
    set previous $in_net
    foreach flop [synchronizers_together $flops] {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net [$flop findITerm QN]]
    }
    drive_port $out_port $previous
}

proc port_net {port_name} {
    return [[[ord::get_db_block] findBTerm $port_name] getNet]
}
