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

# Late clock arrivals at a clock's flops (as mean_flop_arrival takes them), as a dict by register.
proc flop_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set arrivals [get_full_name $cell] $arrival
        }
    }
    return $arrivals
}

# A group's figures as the design stands: its farthest register from the mean on its side, the worst slew
# at its clock pins, the excess of every port register over goal ps summed in squares (with the mean as
# it then stands), and the largest change of clock arrival at any other flop, from before, that the group's
# own net (home) does not clock.
proc port_clock_figure {registers late all clock goal before home} {
    set now [flop_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $now]] / [dict size $now]}]
    set values [lmap register $registers { dict get $now $register }]
    set slews [lmap register $registers { get_property [get_pins $register/CLK] slew_max }]
    set excess 0.0
    foreach register $all {
        set over [expr {abs([dict get $now $register] - $mean) - $goal}]
        if {$over > 0} {
            set excess [expr {$excess + $over * $over}]
        }
    }
    set exempt {}
    foreach iterm [$home getITerms] {
        dict set exempt [[$iterm getInst] getName] 1
    }
    foreach register $registers {
        dict set exempt $register 1
    }
    set collateral 0.0
    dict for {register arrival} $now {
        if {![dict exists $exempt $register] && [dict exists $before $register]} {
            set collateral [expr {max($collateral, abs($arrival - [dict get $before $register]))}]
        }
    }
    set farthest [expr {$late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    list [expr {$farthest - $mean}] [tcl::mathfunc::max {*}$slews] $excess $collateral
}

# Whether a change (its excess and its group's farthest offset) beats the best so far: less excess, to the
# nearest ps2, or as much and the group nearer aim ps from the mean on the side where it started.
proc port_clock_better {excess offset best aim late} {
    set this [expr {round($excess)}]
    set that [expr {round([lindex $best 0])}]
    if {$this != $that} {
        return [expr {$this < $that}]
    }
    set side [expr {$late ? $aim : -$aim}]
    expr {abs($offset - $side) < abs([lindex $best 1] - $side)}
}

# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival at the
# clock's registers (41.7 ps at 1.2 GHz). The tree balances them on estimated wires, and on routed wires a
# long branch can come out later than that. The port registers whose clock lies more than limit ps from the
# mean are taken in groups, one for each net that clocks them now, the farthest first. For each group these
# changes, of those that kinds names, are tried, each timed in place:
# - straight: onto a leaf net of the same tree (registers only, at most 45 ps of slew at them) with a pin
#   within reach um of the group's middle;
# - buffer: through a clock buffer of its own (master) beside the group, fed from any net of the tree
#   within reach;
# - pair: the same through two such buffers in a row, for a group whose only nets within reach come
#   too early for one;
# - size: for a late group, its own clock driver one or more steps larger, up to BUFx24 (parent: the
#   driver of that driver's net too);
# - feed: for a late group, its clock driver fed from another net of the tree within reach of the driver.
# Registers straight on a trunk net would take its slew, which on the long trunk wires reaches over 100 ps,
# where sign-off allows 60 at TT. The moves are tried in the order of an estimate (the latest arrival at
# the net's pins, 0.15 ps/um to the new pin, 20 ps for each buffer), 24 at most. A change can slow a
# shared net and so other registers, so each is judged by the excess of every port register over goal ps,
# a margin inside the limit, summed in squares with the mean as it then stands, and then by the group's
# distance from aim ps on its side of the mean. The best change is kept if it has less excess than none,
# at most 50 ps of slew reaches the group's clock pins, and no flop that the group's own net does not clock
# moves by more than shift ps (a buffer fed from a trunk net 85 um away put the reset synchronizer 12 ps
# later, and the reset paths into the partitions 7 ps short). The groups are taken twice, since a change
# for one can leave room for a better one for another. Nets that feed a macro's clock pin are left alone.
# The changes go on the database unplaced and unrouted: the caller legalizes and routes them. With apply 0
# the changes are only listed and undone. Returns the registers moved.
proc move_port_register_clocks {clock limit goal aim reach master kinds shift apply} {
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
        lassign [port_clock_figure $registers [lindex $key 1] {} $clock $goal {} [lindex $key 0]] offset
        lappend order [list [expr {abs($offset)}] $key]
    }
    set moved {}
    set added 0
    # Two passes: a change for one group can leave room for a better one for another.
    set order [lsort -real -decreasing -index 0 $order]
    set pass 0
    foreach item [concat $order $order] {
        incr pass
        set key [lindex $item 1]
        set registers [dict get $groups $key]
        set late [lindex $key 1]
        set home [[$block findITerm [lindex $registers 0]/CLK] getNet]
        set names [join $registers ", "]
        set before [flop_arrivals $clock]
        lassign [port_clock_figure $registers $late $all $clock $goal $before $home] offset slew excess
        if {abs($offset) <= $limit} {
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
            if {$leaf && "straight" in $kinds} {
                set estimate [expr {$latest + 0.15 * $near}]
                lappend options [list [expr {abs($estimate - $target)}] $net $near straight]
            }
            if {"buffer" in $kinds} {
                set estimate [expr {$latest + 0.15 * $near + 20.0}]
                lappend options [list [expr {abs($estimate - $target)}] $net $near buffer]
            }
            if {"pair" in $kinds} {
                set estimate [expr {$latest + 0.15 * $near + 40.0}]
                lappend options [list [expr {abs($estimate - $target)}] $net $near pair]
            }
        }
        set options [lrange [lsort -real -index 0 $options] 0 23]
        set copy [odb::dbInst_create $block $buffer port_clock_[expr {$added + 1}]]
        set out_net [odb::dbNet_create $block port_clock_net_[expr {$added + 1}]]
        $out_net setSigType CLOCK
        [$copy findITerm Y] connect $out_net
        $copy setLocation [expr {round($x) - [$buffer getWidth]}] [[[[lindex $iterms 0] getInst] getBBox] yMin]
        $copy setPlacementStatus PLACED
        set first [odb::dbInst_create $block $buffer port_clock_[expr {$added + 1}]_a]
        set mid_net [odb::dbNet_create $block port_clock_net_[expr {$added + 1}]_a]
        $mid_net setSigType CLOCK
        [$first findITerm Y] connect $mid_net
        $first setLocation [expr {round($x) - 2 * [$buffer getWidth]}] [[[[lindex $iterms 0] getInst] getBBox] yMin]
        $first setPlacementStatus PLACED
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
            } elseif {$how eq "pair"} {
                [$copy findITerm A] connect $mid_net
                [$first findITerm A] connect $net
            }
            lassign [port_clock_figure $registers $late $all $clock $goal $before $home] now slew after moved_by
            if {$slew <= 50.0 && $moved_by <= $shift && [port_clock_better $after $now $best $aim $late]} {
                set best [list $after $now $slew $how $net $near]
            }
            if {$how in {buffer pair}} {
                [$copy findITerm A] disconnect
            }
            if {$how eq "pair"} {
                [$first findITerm A] disconnect
            }
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $home
        }
        # The group's clock driver and the driver of that driver's net.
        set drivers [list [[net_driver $home] getInst]]
        set parent [net_driver [[[lindex $drivers 0] findITerm A] getNet]]
        if {"parent" in $kinds && $parent ne "NULL" && [is_repeater [$parent getInst]]} {
            lappend drivers [$parent getInst]
        }
        # A late group's clock driver fed from another net of the tree within reach of it, nearest first by
        # the estimate, with the driver's own delay as it stands.
        set driver [lindex $drivers 0]
        set input [$driver findITerm A]
        set feed [$input getNet]
        if {$late && "feed" in $kinds && [is_repeater $driver]} {
            set ix [[$input getBBox] xCenter]
            set iy [[$input getBBox] yCenter]
            set name [$driver getName]
            # From the driver's input to the group's farthest register, as it stands.
            set stage [expr {$mean + $offset - [get_property [get_pins $name/A] arrival_max_rise]}]
            set feeds {}
            foreach item $nets {
                lassign $item net latest pins
                if {$net eq $feed || $net eq $home} {
                    continue
                }
                set near ""
                foreach pin $pins {
                    set distance [expr {double(abs([lindex $pin 0] - $ix) + abs([lindex $pin 1] - $iy)) / $dbu}]
                    if {$near eq "" || $distance < $near} {
                        set near $distance
                    }
                }
                if {$near <= $reach} {
                    set estimate [expr {$latest + 0.15 * $near + $stage}]
                    lappend feeds [list [expr {abs($estimate - $target)}] $net $near]
                }
            }
            foreach option [lrange [lsort -real -index 0 $feeds] 0 11] {
                lassign $option -> net near
                $input disconnect
                $input connect $net
                lassign [port_clock_figure $registers $late $all $clock $goal $before $home] now slew after moved_by
                if {$slew <= 50.0 && $moved_by <= $shift && [port_clock_better $after $now $best $aim $late]} {
                    set best [list $after $now $slew feed $net $near]
                }
                $input disconnect
                $input connect $feed
            }
        }
        if {$late && "size" in $kinds} {
            foreach driver $drivers {
                set original [$driver getMaster]
                set step [lsearch $sizes [$original getName]]
                if {$step < 0} {
                    continue
                }
                foreach name [lrange $sizes [expr {$step + 1}] end] {
                    $driver swapMaster [[ord::get_db] findMaster $name]
                    lassign [port_clock_figure $registers $late $all $clock $goal $before $home] now slew after moved_by
                    if {$slew <= 50.0 && $moved_by <= $shift && [port_clock_better $after $now $best $aim $late]} {
                        set best [list $after $now $slew size $name $driver $original]
                    }
                }
                $driver swapMaster $original
            }
        }
        lassign $best after now slew how net near
        if {$how eq "size"} {
            lassign $best after now slew how net driver original
        }
        if {$how ne "pair"} {
            odb::dbInst_destroy $first
            odb::dbNet_destroy $mid_net
        }
        if {$how ni {buffer pair}} {
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $out_net
        }
        if {$how eq "stay"} {
            if {$pass > [llength $order]} {
                continue
            }
            puts [format "clock: %s %+.1f ps from the mean, left: no change within %s um brings the port registers nearer" \
                $names $offset $reach]
            continue
        }
        if {$how eq "buffer"} {
            incr added
            set what "buffer [$copy getName] from [$net getName] ([format %.1f $near] um away)"
        } elseif {$how eq "pair"} {
            incr added
            set what "buffers [$first getName] and [$copy getName] from [$net getName] ([format %.1f $near] um away)"
        } elseif {$how eq "straight"} {
            set what "straight onto [$net getName] ([format %.1f $near] um away)"
        } elseif {$how eq "feed"} {
            set what "driver [[lindex $drivers 0] getName] fed from [$net getName] ([format %.1f $near] um away)"
        } else {
            set what "driver [$driver getName] sized from [$original getName] to $net"
        }
        if {$apply} {
            if {$how eq "size"} {
                $driver swapMaster [[ord::get_db] findMaster $net]
            } elseif {$how eq "feed"} {
                $input disconnect
                $input connect $net
            } else {
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect [expr {$how eq "straight" ? $net : $out_net}]
                }
                if {$how eq "buffer"} {
                    [$copy findITerm A] connect $net
                } elseif {$how eq "pair"} {
                    [$copy findITerm A] connect $mid_net
                    [$first findITerm A] connect $net
                }
            }
        } elseif {$how in {buffer pair}} {
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $out_net
            if {$how eq "pair"} {
                odb::dbInst_destroy $first
                odb::dbNet_destroy $mid_net
            }
            incr added -1
        }
        puts [format "clock: %s %+.1f ps from the mean, %s: %+.1f ps, slew %.1f ps, port registers' excess %.0f to %.0f ps2" \
            $names $offset $what $now $slew $excess $after]
        lappend moved {*}$registers
    }
    return [lsort -unique $moved]
}
