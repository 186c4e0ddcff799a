# ECO
# Endpoints that the corner timing (flow/corner_timing.tcl) lists under its margins, as a dict of endpoint
# and worst slack in ps, for one check (setup or hold) over the named reports. A report that is missing or
# has a line that doesn't parse stops the run.
proc listed_endpoints {check reports} {
    set found {}
    foreach report $reports {
        set file [open $report]
        set lines [split [string trim [read $file]] \n]
        close $file
        foreach line $lines {
            if {[regexp {^(stage|setup_|hold_|reference |clock_pin_slew_ps |unclocked_register_pins |unclocked )} $line] && ![regexp {^(setup|hold) \S+ -?[0-9.]+$} $line]} {
                continue
            }
            if {![regexp {^(setup|hold) (\S+) (-?[0-9.]+)$} $line -> kind endpoint slack]} {
                error "eco: can't read '$line' in $report"
            }
            if {$kind ne $check} {
                continue
            }
            if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
                dict set found $endpoint $slack
            }
        }
    }
    return $found
}

proc pin_slack {pin side} {
    set slack [get_property [get_pins $pin] slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "eco: $pin has no $side slack"
    }
    return $slack
}

# Setup misses whose paths carry hold delay cells: each cell, the slowest first, steps down a size (the last
# step is a plain buffer) while the endpoint keeps the hold floor, until the endpoint has gained what
# sign-off's slack lacks of the margin.
proc mend_setup_endpoints {endpoints margin hold_floor} {
    set steps {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    set mended 0
    dict for {endpoint slack} $endpoints {
        if {$slack >= $margin} {
            continue
        }
        set goal [expr {[pin_slack $endpoint max] + $margin - $slack}]
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output" && [string match HB* [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
        set cells [lsort -decreasing -command {apply {{a b} {
            string compare [get_property [get_cells $a] ref_name] [get_property [get_cells $b] ref_name]
        }}} $cells]
        foreach cell $cells {
            while {[pin_slack $endpoint max] < $goal} {
                set size [lsearch $steps [get_property [get_cells $cell] ref_name]]
                if {$size < 0 || $size == [llength $steps] - 1} {
                    break
                }
                set before [get_property [get_cells $cell] ref_name]
                replace_cell [get_cells $cell] [lindex $steps [expr {$size + 1}]]
                if {[pin_slack $endpoint min] < $hold_floor} {
                    replace_cell [get_cells $cell] $before
                    break
                }
            }
        }
        set after [pin_slack $endpoint max]
        puts [format "eco: setup %s %.1f ps listed, %s" $endpoint $slack \
            [expr {$after >= $goal ? "mended" : [format "%.1f ps short" [expr {$goal - $after}]]}]]
        if {$after >= $goal} {
            incr mended
        }
    }
    return $mended
}

# Hold misses: delay cells go in front of the endpoint, one at a time, until it has gained what sign-off's
# slack lacks of the margin, as long as its setup stays above the floor. A cell that breaks setup is taken
# out again.
proc mend_hold_endpoints {endpoints margin setup_floor} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    set count 0
    dict for {endpoint slack} $endpoints {
        if {$slack >= $margin} {
            continue
        }
        set goal [expr {[pin_slack $endpoint min] + $margin - $slack}]
        set iterm [$block findITerm $endpoint]
        set box [$iterm getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        set added 0
        while {[pin_slack $endpoint min] < $goal && $added < 6} {
            set need [expr {$goal - [pin_slack $endpoint min]}]
            set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_L" : $need > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
            incr count
            set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $endpoint] -location $location \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
            if {[pin_slack $endpoint max] < $setup_floor} {
                remove_buffers [list $inst]
                break
            }
            incr added
        }
        set after [pin_slack $endpoint min]
        puts [format "eco: hold %s %.1f ps listed, %d cells, %s" $endpoint $slack $added \
            [expr {$after >= $goal ? "mended" : [format "%.1f ps short" [expr {$goal - $after}]]}]]
        if {$after >= $goal} {
            incr mended
        }
    }
    return $mended
}

# PLACEMENT OF THE CHANGES
# Every cell as it stands before the edits: master, place and status.
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move. The
# wires of every net on a cell that was added, resized or moved are then taken off, so that the router
# lays them again, since a wire left on a moved pin shorts the new cell.
proc place_changes {before} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] in {PLACED}} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location status
            $inst setPlacementStatus $status
            if {$master eq [[$inst getMaster] getName] && $location ne [$inst getLocation]} {
                lappend changed $inst
            }
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route again"
}

# The register that each clock's port delays count from in one corner's timing report, as a dict for the
# SDC's port_reference_pins.
proc reference_pins {report} {
    set file [open $report]
    set pins {}
    foreach line [split [read $file] \n] {
        if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
            dict set pins $clock $pin
        }
    }
    close $file
    if {![dict size $pins]} {
        error "eco: no reference register in $report"
    }
    return $pins
}

# Setup misses on repeated wires: each buffer on the path steps up a size while that gains slack at the
# endpoint, until the endpoint has gained what sign-off's slack lacks of the margin.
proc upsize_path_buffers {endpoints margin} {
    set steps {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    dict for {endpoint slack} $endpoints {
        if {$slack >= $margin} {
            continue
        }
        set goal [expr {[pin_slack $endpoint max] + $margin - $slack}]
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $pin direction] eq "output"
                && [lsearch $steps [get_property $cell ref_name]] >= 0} {
                lappend cells [get_full_name $cell]
            }
        }
        foreach cell $cells {
            while {[pin_slack $endpoint max] < $goal} {
                set before [get_property [get_cells $cell] ref_name]
                set size [lsearch $steps $before]
                if {$size == [llength $steps] - 1} {
                    break
                }
                set slack_before [pin_slack $endpoint max]
                replace_cell [get_cells $cell] [lindex $steps [expr {$size + 1}]]
                if {[pin_slack $endpoint max] <= $slack_before} {
                    replace_cell [get_cells $cell] $before
                    break
                }
            }
        }
        set after [pin_slack $endpoint max]
        puts [format "eco: setup %s %.1f ps listed, buffers sized, %s" $endpoint $slack \
            [expr {$after >= $goal ? "mended" : [format "%.1f ps short" [expr {$goal - $after}]]}]]
    }
}

# Setup misses that the data path can't take up: a register whose clock comes early gets a buffer in front
# of its clock pin, one at a time, while the endpoint is under its goal (a dict of endpoint and slack to
# reach, in this session's timing), the paths that the register launches keep the margin, the endpoint's
# hold keeps the floor and its clock stays within limit ps after the mean arrival. A buffer that breaks any
# of these is taken out again. Returns the other data pins of the registers that were moved, with their hold
# slack here, since the later clock takes hold from them too (the scan input above all).
proc delay_capture_clocks {goals margin hold_floor limit buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set moved {}
    dict for {endpoint goal} $goals {
        if {[pin_slack $endpoint max] >= $goal} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
        set mean [mean_flop_arrival [get_name [get_property $path endpoint_clock]]]
        set before [pin_slack $endpoint max]
        set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
        set clock_pin [get_pins $register/CLK]
        set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
        set box [[$block findITerm $register/CLK] getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        set added 0
        while {[pin_slack $endpoint max] < $goal && $added < 3} {
            incr count
            set inst [insert_buffer -buffer_cell $buffer -load_pins $clock_pin -location $location \
                -buffer_name eco_skew_$count -net_name eco_skew_net_$count]
            set launched [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
            if {$launched < $margin || [pin_slack $endpoint min] < $hold_floor
                || [get_property $clock_pin arrival_max_rise] > $mean + $limit} {
                remove_buffers [list $inst]
                break
            }
            incr added
        }
        if {$added} {
            foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
                set name [get_full_name $pin]
                if {$name ne $endpoint && $name ne "$register/CLK" && ![catch {pin_slack $name min} slack]} {
                    dict set moved $name $slack
                }
            }
        }
        set after [pin_slack $endpoint max]
        puts [format "eco: setup %s %.1f ps here, %d clock buffers, clock %+.1f ps from the mean, %s" $endpoint \
            $before $added [expr {[get_property $clock_pin arrival_max_rise] - $mean}] \
            [expr {$after >= $goal ? "mended" : [format "%.1f ps short" [expr {$goal - $after}]]}]]
    }
    return $moved
}
