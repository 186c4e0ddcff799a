namespace eval layout_checks {
    variable finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable sdc ""
    variable unmatched {}
    variable faults {}
    variable failures {}
}

# RESULTS
# A class's faults, or why it could not be measured.
proc layout_checks::record {class script} {
    variable faults
    variable failures
    if {[catch {uplevel 1 $script} result]} {
        dict lappend failures $class $result
        puts "checks: $class not measured: $result"
        return 0
    }
    dict lappend faults $class {*}$result
    return 1
}

proc layout_checks::show {class items} {
    foreach item [lrange $items 0 19] {
        puts "checks: $class: $item"
    }
    if {[llength $items] > 20} {
        puts "checks: $class: [expr {[llength $items] - 20}] more"
    }
}

# PENDING LIST
proc layout_checks::pending_keys {file} {
    set in [open $file]
    set keys {}
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend keys $key
        }
    }
    close $in
    return $keys
}

# A row's level may hold a wildcard (grf_*), and a row may go on to name an item (routing:rules/...).
proc layout_checks::listed {keys level checks} {
    foreach key $keys {
        set parts [split $key :]
        if {[string match [lindex $parts 0] $level] && [lindex $parts 1] in $checks} {
            return 1
        }
    }
    return 0
}

# TIMING
# Worst setup and hold slack of every mode and corner, from the corner timing of the stage, which times
# the layout as sign-off does (flow/corner_timing.tcl). A missing report or figure fails the class.
proc layout_checks::negative_slacks {dir} {
    set negative {}
    foreach mode {func shift} {
        foreach corner {SS TT FF} {
            set file $dir/${mode}_$corner.rpt
            if {![file readable $file]} {
                error "no corner timing report $file"
            }
            set handle [open $file]
            set text [read $handle]
            close $handle
            foreach check {setup hold} {
                if {![regexp -line "^${check}_wns_ps (-?\\d+(?:\\.\\d+)?)\$" $text -> slack]} {
                    error "no $check slack in $file"
                }
                puts [format "checks: %s %s %s worst slack %.1f ps" $mode $corner $check $slack]
                if {$slack < 0} {
                    lappend negative [format "%s %s %s %.1f ps" $mode $corner $check $slack]
                }
            }
        }
    }
    return $negative
}

# Register clock pins without a clock in each mode and corner, as the corner timing counted them with the
# sign-off timer. With the scan enable held at the clock gates' SE pins, that timer drops the gates' CLK to
# GCLK arcs and every flop behind a gate lands here; the layout tool's timer passes the clock there, so this
# session can't count them itself. A missing report or figure fails the class.
proc layout_checks::unclocked_registers {dir} {
    set names {}
    foreach mode {func shift} {
        foreach corner {SS TT FF} {
            set file $dir/${mode}_$corner.rpt
            if {![file readable $file]} {
                error "no corner timing report $file"
            }
            set handle [open $file]
            set text [read $handle]
            close $handle
            if {![regexp -line {^unclocked_register_pins (\d+)$} $text -> count]} {
                error "no count of unclocked register pins in $file"
            }
            set listed [regexp -all -line -inline {^unclocked (\S+)$} $text]
            puts "checks: $mode $corner: $count register clock pins without a clock"
            if {$count > 0} {
                lappend names "$mode $corner: $count, such as [lindex $listed 1]"
            }
        }
    }
    show "unclocked registers" $names
    return $names
}

# The check lists each endpoint on an indented line, under a line that gives their number. A name that is
# no pin or port, or a number that differs, fails the class rather than counting as none. The list also
# holds input ports that drive nothing and the reset synchronizers' first flops, which a max delay from a
# port without input delay times. Nothing is left untimed there, so both are taken off.
proc layout_checks::unconstrained_endpoints {mode} {
    sta::redirect_string_begin
    set code [catch {check_setup -verbose -unconstrained_endpoints} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    set listed {}
    set headers {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\S} $line]} {
            lappend headers $line
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [sta::find_pin $name] ni {NULL ""}} {
            lappend listed $name
        } else {
            error "unconstrained endpoint line not understood: $line"
        }
    }
    set numbers [regexp -all -inline {\d+} [join $headers]]
    if {[llength $headers] && ([llength $numbers] != 1 || [lindex $numbers 0] != [llength $listed])} {
        error "unconstrained endpoints: [llength $listed] named against [join $headers]"
    }

    set block [ord::get_db_block]
    set names {}
    set ports 0
    set timed 0
    foreach name $listed {
        set pin [sta::find_pin $name]
        if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
            set net [[$block findBTerm $name] getNet]
            if {$net eq "NULL" || [$net getITermCount] == 0} {
                incr ports
                continue
            }
        }
        set finite 0
        foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                set finite 1
            }
        }
        if {$finite} {
            incr timed
            continue
        }
        lappend names $name
    }
    puts "checks: $mode mode: [llength $listed] endpoints listed as unconstrained, $ports input ports\
        without loads and $timed pins with a slack taken off, [llength $names] left"
    show "$mode mode" $names
    return $names
}

# SDC READ WITH COUNTED FINDERS
# Only calls from the SDC's own lines count. The port budget procs that it sources look objects up too,
# and their searches are no constraints. An SDC that holds lookups but shows none at its own level fails,
# since its lines would then run elsewhere and every miss would go uncounted.
proc layout_checks::read_counted {file} {
    variable finders
    variable sdc $file
    variable unmatched {}
    variable calls 0
    if {![file readable $file]} {
        error "no constraints $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set wrapped {}
    try {
        foreach finder $finders {
            rename ::$finder ::layout_checks::original_$finder
            lappend wrapped $finder
            proc ::$finder {args} [format {
                set result [uplevel 1 [list ::layout_checks::original_%1$s {*}$args]]
                if {[info level] == 1} {
                    incr ::layout_checks::calls
                    ::layout_checks::note_unmatched %1$s $args $result
                }
                return $result
            } $finder]
        }
        read_sdc $file
    } finally {
        foreach finder $wrapped {
            rename ::$finder ""
            rename ::layout_checks::original_$finder ::$finder
        }
    }
    if {!$calls && [regexp "\\m([join $finders |])\\M" $text]} {
        error "no lookups seen in $file"
    }
    puts "checks: $file: $calls lookups, [llength $unmatched] patterns match nothing"
    show unmatched_constraints $unmatched
    return $unmatched
}

# Each pattern of a list is looked up alone, since the others hide one that matches nothing.
proc layout_checks::note_unmatched {finder arguments result} {
    variable sdc
    variable unmatched
    set options {}
    set patterns {}
    set whole 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $arguments [incr i]]
            if {$word eq "-of_objects"} {
                set whole 1
            }
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {$whole || ![llength $patterns]} {
        if {![llength $result]} {
            lappend unmatched "$sdc: $finder $arguments"
        }
        return
    }
    if {"-quiet" ni $options} {
        lappend options -quiet
    }
    foreach pattern $patterns {
        if {![llength $result] || ([llength $patterns] > 1
                && ![llength [::layout_checks::original_$finder {*}$options [list $pattern]]])} {
            lappend unmatched "$sdc: $finder $pattern"
        }
    }
}

# MACROS
proc layout_checks::illegal_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        set problems {}
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED}} {
            lappend problems "placed $status"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
                || [$box yMax] > [$die yMax]} {
            lappend problems "outside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "overlaps [$other getName]"
            }
        }
        if {[llength $problems]} {
            lappend illegal "[$inst getName] [join $problems {, }]"
        }
    }
    puts "checks: [llength $macros] macros, [llength $illegal] illegal"
    show illegal_macros $illegal
    return $illegal
}

# SUPPLY
proc layout_checks::unconnected_supply {} {
    set loose {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "checks: $pins supply pins, [llength $loose] not on a special net of their type"
    show unconnected_supply $loose
    return $loose
}

# ROUTING
proc layout_checks::unrouted_nets {} {
    set unrouted {}
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
            lappend unrouted [$net getName]
        }
    }
    puts "checks: $nets signal nets of two or more pins, [llength $unrouted] without wires"
    show unrouted_nets $unrouted
    return $unrouted
}

# The router's report gives each marker as a "violation type" line followed by indented lines.
proc layout_checks::router_markers {file} {
    if {![file readable $file]} {
        error "no router report $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set markers {}
    set kind ""
    set kinds {}
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.+)$} $line -> kind]} {
            lappend markers $kind
        } elseif {[regexp {^\s+bbox = .* on Layer (\S+)} $line -> layer]} {
            dict incr kinds "$kind on $layer"
        } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
            error "router report line not understood: $line"
        }
    }
    puts "checks: $file: [llength $markers] markers"
    dict for {kind count} $kinds {
        puts "checks: router_drc: $count $kind"
    }
    return $markers
}

# LEVEL RESULT
proc check_layout_result {level report timing_dir drc_report {pending signoff/pending}} {
    set layout_checks::faults {}
    set layout_checks::failures {}

    # Every mode and corner
    layout_checks::record negative_slack [list layout_checks::negative_slacks $timing_dir]
    layout_checks::record unclocked_registers [list layout_checks::unclocked_registers $timing_dir]

    # DATABASE
    layout_checks::record illegal_macros {layout_checks::illegal_macros}
    layout_checks::record unconnected_supply {layout_checks::unconnected_supply}
    layout_checks::record unrouted_nets {layout_checks::unrouted_nets}
    layout_checks::record router_drc {layout_checks::router_markers $drc_report}

    # MODES
    # Endpoints are judged on each mode's SDC as written, because the stage's false path from the scan
    # enable leaves every scan flop's enable pin untimed. At the end the func SDC is read again as the stage
    # reads it. The port budgets follow the clock arrival at read time, so they then rest on the extracted
    # wires and can move the slack by a few ps against the stage's timing report.
    # The stage's false path from the scan enable goes first, since read_sdc keeps it: the shift mode
    # times the enable into the clock gates' SE pins.
    if {[catch {unset_path_exceptions -from [get_ports scan_en]} message]} {
        dict lappend layout_checks::failures unconstrained_endpoints "false path from scan_en not reset: $message"
    }
    foreach mode {shift func} {
        if {[catch {clear_scan_enable_cases} message]} {
            dict lappend layout_checks::failures unconstrained_endpoints "$mode mode: $message"
            continue
        }
        if {[layout_checks::record unmatched_constraints [list layout_checks::read_counted constraints/$level.$mode.sdc]]} {
            layout_checks::record unconstrained_endpoints [list layout_checks::unconstrained_endpoints $mode]
        } else {
            dict lappend layout_checks::failures unconstrained_endpoints "$mode mode not loaded"
        }
    }
    set problems {}
    if {[catch {clear_scan_enable_cases; read_flow_constraints constraints/$level.func.sdc} message]} {
        lappend problems "func constraints not restored: $message"
    }

    # REPORT
    set keys {}
    if {[catch {layout_checks::pending_keys $pending} message]} {
        lappend problems "no pending list: $message"
    } else {
        set keys $message
    }
    set unlisted {}
    set out [open $report w]
    # Only router markers and negative slack may stand as open items; the other classes always fail.
    foreach {class checks} {
        unconstrained_endpoints {}
        unclocked_registers {}
        unmatched_constraints {}
        illegal_macros {}
        unconnected_supply {}
        unrouted_nets {}
        router_drc routing
        negative_slack slack
    } {
        set listing [expr {[layout_checks::listed $keys $level $checks] ? "listed" : "unlisted"}]
        if {[dict exists $layout_checks::failures $class]} {
            puts $out "$class unmeasured $listing"
            lappend problems "$class not measured: [join [dict get $layout_checks::failures $class] {; }]"
            continue
        }
        set items {}
        if {[dict exists $layout_checks::faults $class]} {
            set items [dict get $layout_checks::faults $class]
        }
        if {$class in {unconstrained_endpoints unclocked_registers}} {
            set items [lsort -unique $items]
        }
        set count [llength $items]
        puts $out "$class $count $listing"
        if {$count && $listing eq "unlisted"} {
            lappend unlisted "$class ($count)"
        }
    }
    close $out

    if {[llength $unlisted]} {
        lappend problems "not in $pending: [join $unlisted {, }]"
    }
    if {[llength $problems]} {
        error "checks: $level: [join $problems {; }]"
    }
}
