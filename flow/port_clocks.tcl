# PORT REGISTER CLOCKS
# Sourced by the top's route stage (flow/grf_top/route.tcl and the revision's copy) after flow/common.tcl,
# whose helpers (mean_flop_arrival, clock_tree_nets, net_driver, is_repeater) it uses.

# Registers of a clock on a data path from an input port or to an output port, as sign-off's clock check
# counts them: the clock ports, the reset inputs (*_rst_n, which reach only their synchronizers), and the
# test-mode ports that both modes hold constant (scan_en, scan_mode) are left out, as are reset and set
# pins, macros and clock gates. The scan ports count, so the first and
# last register of each chain do.
proc port_registers {clock} {
    set skipped [concat [lmap c [all_clocks] { get_full_name [get_property $c sources] }] {scan_en scan_mode}]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $skipped && ![string match *_rst_n $name]} {
            lappend inputs $port
        }
    }
    set clocked {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            dict set clocked [get_full_name $cell] 1
        }
    }
    set found {}
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port] && [get_name $pin] in {D SI}} {
            lappend pins $pin
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clocked $cell]} {
            dict set found $cell 1
        }
    }
    return [dict keys $found]
}

# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival at the
# clock's registers (41.7 ps at 1.2 GHz). The tree balances them on estimated wires, and on routed wires a
# long branch can come out later than that. The port registers whose clock lies more than limit ps from the
# mean are taken in groups, one for each net that clocks them now, the farthest first. For each group these
# changes are tried, each timed in place:
# - straight onto a leaf net of the same tree (registers only, at most 45 ps of slew at them) with a pin
#   within reach um of the group's middle;
# - through a clock buffer of its own (master) beside the group, fed from any net of the tree within reach;
# - for a late group, its own clock driver one or more steps larger, up to BUFx24.
# Registers straight on a trunk net would take its slew, which on the long trunk wires reaches over 100 ps,
# where sign-off allows 60 at TT. The moves are tried in the order of an estimate (the latest arrival at
# the net's pins, 0.15 ps/um to the new pin, 20 ps for a buffer), twelve at most. A change can slow a
# shared net and so other registers, so each is judged by the excess of every port register over the limit
# (summed in squares, with the mean as it then stands); the change with the least is kept if it is less
# than without any, and at most 50 ps of slew reaches the group's clock pins. Nets that feed a macro's
# clock pin are left alone. The changes go on the database unplaced and unrouted: the caller legalizes and
# routes them. With apply 0 the changes are only listed and undone. Returns the registers moved.
proc port_clock_figure {registers late all clock limit} {
    set mean [mean_flop_arrival $clock]
    set values [lmap register $registers { get_property [get_pins $register/CLK] arrival_max_rise }]
    set slews [lmap register $registers { get_property [get_pins $register/CLK] slew_max }]
    set excess 0.0
    foreach register $all {
        set over [expr {abs([get_property [get_pins $register/CLK] arrival_max_rise] - $mean) - $limit}]
        if {$over > 0} {
            set excess [expr {$excess + $over * $over}]
        }
    }
    set farthest [expr {$late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    list [expr {$farthest - $mean}] [tcl::mathfunc::max {*}$slews] $excess
}

proc move_port_register_clocks {clock limit aim reach master apply} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster $master]
    set sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set mean [mean_flop_arrival $clock]
    set all [port_registers $clock]
    set groups {}
    foreach register $all {
        set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock: $register has no clock arrival"
        }
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $limit} {
            dict lappend groups [list [[$block findITerm $register/CLK] getNet] [expr {$offset > 0}]] $register
        }
    }
    set root [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
    set nets {}
    foreach net [clock_tree_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set pins {}
        set latest ""
        set leaf 1
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set pins {}
                break
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                continue
            }
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                set leaf 0
            }
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            lappend pins [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
        }
        if {[llength $pins]} {
            lappend nets [list $net $latest $pins [expr {$leaf && $slew <= 45.0}]]
        }
    }
    puts [format "clock: %s %d port registers, mean arrival at its registers %.1f ps, %d groups beyond %s ps" \
        $clock [llength $all] $mean [dict size $groups] $limit]
    # The farthest group first.
    set order {}
    dict for {key registers} $groups {
        lassign [port_clock_figure $registers [lindex $key 1] {} $clock $limit] offset
        lappend order [list [expr {abs($offset)}] $key]
    }
    set moved {}
    set added 0
    foreach item [lsort -real -decreasing -index 0 $order] {
        set key [lindex $item 1]
        set registers [dict get $groups $key]
        lassign $key home late
        set names [join $registers ", "]
        lassign [port_clock_figure $registers $late $all $clock $limit] offset slew excess
        if {abs($offset) <= $limit} {
            puts [format "clock: %s now %+.1f ps from the mean, left" $names $offset]
            continue
        }
        set mean [mean_flop_arrival $clock]
        set iterms [lmap register $registers { $block findITerm $register/CLK }]
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { [$iterm getBBox] xCenter }]] / [llength $iterms]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { [$iterm getBBox] yCenter }]] / [llength $iterms]}]
        set target [expr {$mean + ($late ? $aim : -$aim)}]
        set options {}
        foreach item $nets {
            lassign $item net latest pins leaf
            if {$net eq $home} {
                continue
            }
            set near ""
            foreach pin $pins {
                set distance [expr {double(abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)) / $dbu}]
                if {$near eq "" || $distance < $near} {
                    set near $distance
                }
            }
            if {$near > $reach} {
                continue
            }
            if {$leaf} {
                set estimate [expr {$latest + 0.15 * $near}]
                lappend options [list [expr {abs($estimate - $target)}] $net $near straight]
            }
            set estimate [expr {$latest + 0.15 * $near + 20.0}]
            lappend options [list [expr {abs($estimate - $target)}] $net $near buffer]
        }
        set options [lrange [lsort -real -index 0 $options] 0 11]
        set copy [odb::dbInst_create $block $buffer port_clock_[expr {$added + 1}]]
        set out_net [odb::dbNet_create $block port_clock_net_[expr {$added + 1}]]
        $out_net setSigType CLOCK
        [$copy findITerm Y] connect $out_net
        $copy setLocation [expr {round($x) - [$buffer getWidth]}] [[[[lindex $iterms 0] getInst] getBBox] yMin]
        $copy setPlacementStatus PLACED
        global_connect
        set best [list $excess $offset $slew stay]
        foreach option $options {
            lassign $option -> net near how
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect [expr {$how eq "straight" ? $net : $out_net}]
            }
            if {$how eq "buffer"} {
                [$copy findITerm A] connect $net
            }
            lassign [port_clock_figure $registers $late $all $clock $limit] now slew after
            if {$slew <= 50.0 && $after < [lindex $best 0]} {
                set best [list $after $now $slew $how $net $near]
            }
            if {$how eq "buffer"} {
                [$copy findITerm A] disconnect
            }
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $home
        }
        set driver [[net_driver $home] getInst]
        set original [$driver getMaster]
        set step [lsearch $sizes [$original getName]]
        if {$late && $step >= 0} {
            foreach name [lrange $sizes [expr {$step + 1}] end] {
                $driver swapMaster [[ord::get_db] findMaster $name]
                lassign [port_clock_figure $registers $late $all $clock $limit] now slew after
                if {$slew <= 50.0 && $after < [lindex $best 0]} {
                    set best [list $after $now $slew size $name]
                }
            }
            $driver swapMaster $original
        }
        lassign $best after now slew how net near
        if {$how ne "buffer"} {
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $out_net
        }
        if {$how eq "stay"} {
            puts [format "clock: %s %+.1f ps from the mean, left: no change within %s um brings the port registers nearer" \
                $names $offset $reach]
            continue
        }
        if {$how eq "buffer"} {
            incr added
            set what "buffer [$copy getName] from [$net getName] ([format %.1f $near] um away)"
        } elseif {$how eq "straight"} {
            set what "straight onto [$net getName] ([format %.1f $near] um away)"
        } else {
            set what "driver [$driver getName] sized from [$original getName] to $net"
        }
        if {$apply} {
            if {$how eq "size"} {
                $driver swapMaster [[ord::get_db] findMaster $net]
            } else {
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect [expr {$how eq "straight" ? $net : $out_net}]
                }
                if {$how eq "buffer"} {
                    [$copy findITerm A] connect $net
                }
            }
        } elseif {$how eq "buffer"} {
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $out_net
            incr added -1
        }
        puts [format "clock: %s %+.1f ps from the mean, %s: %+.1f ps, slew %.1f ps, port registers' excess %.0f to %.0f ps2" \
            $names $offset $what $now $slew $excess $after]
        lappend moved {*}$registers
    }
    return $moved
}
