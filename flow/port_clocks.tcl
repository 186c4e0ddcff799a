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
# long branch can come out later than that. A port register whose clock lies more than limit ps from the
# mean moves its clock pin to another net of the same tree: of the nets with a pin within reach um of its
# own, the one whose pins are clocked nearest aim ps from the mean on the register's side, counting
# 0.15 ps/um for the new stub. Nets that feed a macro's clock pin are left alone. The clock pins move on
# the database and the caller routes both nets again; with apply 0 the moves are only listed. Returns the
# registers moved.
proc move_port_register_clocks {clock limit aim reach apply} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_flop_arrival $clock]
    set arrivals {}
    foreach register [port_registers $clock] {
        set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock: $register has no clock arrival"
        }
        dict set arrivals $register $arrival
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
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set pins {}
                break
            }
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                continue
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            lappend pins [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
        }
        if {[llength $pins]} {
            lappend nets [list $net $latest $pins]
        }
    }
    puts [format "clock: %s %d port registers, mean arrival at its registers %.1f ps, %d tree nets" $clock \
        [dict size $arrivals] $mean [llength $nets]]
    set moved {}
    dict for {register arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $limit} {
            continue
        }
        set iterm [$block findITerm $register/CLK]
        set x [[$iterm getBBox] xCenter]
        set y [[$iterm getBBox] yCenter]
        set target [expr {$mean + ($offset > 0 ? $aim : -$aim)}]
        set best ""
        foreach item $nets {
            lassign $item net latest pins
            if {$net eq [$iterm getNet]} {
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
            set estimate [expr {$latest + 0.15 * $near}]
            if {$best eq "" || abs($estimate - $target) < abs([lindex $best 0] - $target)} {
                set best [list $estimate $net $near]
            }
        }
        if {$best eq "" || abs([lindex $best 0] - $mean) >= abs($offset)} {
            puts [format "clock: %s %+.1f ps from the mean, no nearer net within %s um" $register $offset $reach]
            continue
        }
        lassign $best estimate net near
        puts [format "clock: %s %+.1f ps from the mean, to %s (%.1f um away, about %+.1f ps)" $register $offset \
            [$net getName] $near [expr {$estimate - $mean}]]
        if {$apply} {
            $iterm disconnect
            $iterm connect $net
        }
        lappend moved $register
    }
    return $moved
}
