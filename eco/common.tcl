# BASE LAYOUT
# What the second revision keeps of the base layout, read from its final DEF: the die, the signal pins (name,
# layer and box in database units), the placed cells of the given masters, and the regions with their
# members. Supply pins are left out, because the power grid makes them again.
proc read_base_layout {file masters} {
    set layout [dict create pins {} cells {} regions {} groups {}]
    set section ""
    set entry ""
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {$section eq ""} {
            if {![string match {[DPCRG]*} $line]} {
                continue
            }
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
                dict set layout die [list $x1 $y1 $x2 $y2]
            } elseif {[regexp {^(PINS|COMPONENTS|REGIONS|GROUPS) \d+ ;} $line -> section]} {
                set entry ""
            }
            continue
        }
        if {[string match "END $section*" $line]} {
            set section ""
            continue
        }
        append entry " " [string trim $line]
        if {[string index $entry end] ne ";"} {
            continue
        }
        switch $section {
            PINS { base_pin_entry layout $entry }
            COMPONENTS { base_cell_entry layout $entry $masters }
            REGIONS {
                regexp {^ *- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> name x1 y1 x2 y2
                dict set layout regions $name [list $x1 $y1 $x2 $y2]
            }
            GROUPS {
                set words [lrange [split [string trim $entry]] 1 end]
                set plus [lsearch -exact $words +]
                set members [lsearch -all -inline -not -exact [lrange $words 1 [expr {$plus - 1}]] ""]
                set region [lindex $words [expr {[lsearch -exact $words REGION] + 1}]]
                dict set layout groups [lindex $words 0] [list $region $members]
            }
        }
        set entry ""
    }
    close $in
    if {![dict exists $layout die]} {
        error "base: no DIEAREA in $file"
    }
    return $layout
}

proc base_pin_entry {layout_name entry} {
    upvar $layout_name layout
    if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $entry]} {
        return
    }
    regexp {^ *- (\S+)} $entry -> name
    if {![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
        error "base: pin $name is not placed"
    }
    if {$orient ne "N"} {
        error "base: pin $name has orientation $orient"
    }
    set shapes {}
    foreach {match layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    dict set layout pins $name $shapes
}

proc base_cell_entry {layout_name entry masters} {
    upvar $layout_name layout
    if {![regexp {^ *- (\S+) (\S+)} $entry -> name master] || $master ni $masters} {
        return
    }
    regexp {\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient
    dict set layout cells $name [list $master $x $y $orient]
}

# Edge of the die that a pin box lies on.
proc pin_edge {box die} {
    lassign $box layer x1 y1 x2 y2
    lassign $die die_x1 die_y1 die_x2 die_y2
    if {$y2 == $die_y2} {
        return north
    } elseif {$y1 == $die_y1} {
        return south
    } elseif {$x1 == $die_x1} {
        return west
    } elseif {$x2 == $die_x2} {
        return east
    }
    return inside
}

# Give every signal port the pin shapes of the base layout, lowered by drop database units on the north edge
# and unchanged elsewhere. A port that the base has no pin for stops the run.
proc copy_base_pins {layout drop} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [dict get $layout die]
    set pins [dict get $layout pins]
    set counts [dict create north 0 south 0 west 0 east 0]
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins $name]} {
            error "pins: the base layout has no pin for $name"
        }
        set pin [odb::dbBPin_create $port]
        foreach box [dict get $pins $name] {
            set edge [pin_edge $box $die]
            if {$edge eq "inside"} {
                error "pins: $name lies inside the base die"
            }
            lassign $box layer x1 y1 x2 y2
            if {$edge eq "north"} {
                incr y1 -$drop
                incr y2 -$drop
            }
            odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        $pin setPlacementStatus FIRM
        dict incr counts $edge
    }
    puts "pins: copied from the base, $counts"
}

# NETLIST
# The frozen netlist comes with the base's fill, taps, clock trees and repair buffers. Fill and taps are
# physical only, and the buffers are rebuilt for the new placement, so all of them go. Buffers of clocks too.
proc remove_layout_cells {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "netlist: $removed fill, decap and tap cells removed"
    remove_buffers
}
