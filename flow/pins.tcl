# Port names of a bus, by ascending bit, or the one port of that name.
proc bus_ports {name} {
    set prefix "$name\["
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        set port_name [$port getName]
        if {$port_name eq $name} {
            return [list $name]
        }
        if {[string equal -length [string length $prefix] $prefix $port_name]
            && [regexp {\[([0-9]+)\]$} $port_name -> bit]} {
            lappend bits [list $bit $port_name]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return [lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }]
}

proc group_ports {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[bus_ports $name]
    }
    return $ports
}

# Place ports in a row along one edge, first at start and then every step (a signed distance along the
# edge), on the layer's tracks and at the die's boundary.
proc place_pin_row {ports layer edge start step} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# The track of a layer nearest a position, from the layer's first track and pitch across its direction.
proc on_track {position origin pitch} {
    return [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
}

# Length along the edge that a row of count pins takes.
proc row_length {count step} {
    return [expr {($count - 1) * abs($step)}]
}
