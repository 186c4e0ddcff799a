source flow/common.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)

# DEF may name another layout of the level, to try the check on a bad input.
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/$stage.def"}]
if {$level eq "grf_eu"} {
    read_physical {L} [list $platform/lef/fakeram7_64x256.lef]
} else {
    read_physical {L} [list build/grf_eu/abstract/grf_eu.lef]
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc near {a b {tolerance 0.002}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# UTILIZATION
# At the floorplan, synthesized cells at scan size and SRAMs take the starting share of the core.
set cells 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area [tcl::mathop::+ 0.0 {*}[lmap inst $macros {
    expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}
}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
puts [format "check: utilization %.2f%%" $utilization]
if {$level eq "grf_eu" && $stage eq "2_floorplan" && abs($utilization - 54.0) > 0.5} {
    fail [format "starting utilization %.2f%%, target 54%%" $utilization]
}
if {$level eq "grf_eu" && $utilization > 70.0} {
    fail [format "utilization %.2f%% over 70%%" $utilization]
}

# MACROS
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set halos {}
if {$level eq "grf_eu"} {
    # Banks 0 to 3 down the west column, mirrored, and 4 to 7 up the east column, each pair of a window
    # next to each other: b and b+1 stacked 0.432 um apart, 3 and 4 across the bottom, 7 and 0 across the top.
    set banks {}
    foreach inst $macros {
        if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
            dict set banks $bank $inst
        }
    }
    if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
        fail "banks found: [dict keys $banks]"
    } else {
        set height [expr {[lindex [macro_box [dict get $banks 0]] 3] - [lindex [macro_box [dict get $banks 0]] 1]}]
        dict for {bank inst} $banks {
            lassign [macro_box $inst] x0 y0 x1 y1
            set west [expr {$bank < 4}]
            set orient [$inst getOrient]
            if {$west && ($orient ne "MY" || ![near $x0 0])} {
                fail "bank $bank is $orient at x $x0, not mirrored on the west edge"
            }
            if {!$west && ($orient ne "R0" || ![near $x1 $die_width])} {
                fail "bank $bank is $orient ending at x $x1, not upright on the east edge"
            }
            set above [expr {$west ? ($bank - 1) : ($bank + 1)}]
            if {$above >= 0 && $above <= 7 && ($above < 4) == $west} {
                if {![near [lindex [macro_box [dict get $banks $above]] 1] [expr {$y1 + 0.432}]]} {
                    fail "bank $above does not stand 0.432 um above bank $bank"
                }
            }
        }
        foreach {a b} {3 4 7 0} {
            if {![near [lindex [macro_box [dict get $banks $a]] 1] [lindex [macro_box [dict get $banks $b]] 1]]} {
                fail "banks $a and $b are not level across the channel"
            }
        }
    }
    foreach inst $macros {
        lassign [macro_box $inst] x0 y0 x1 y1
        lappend halos [list [expr {$x0 - 2.16}] [expr {$y0 - 1.08}] [expr {$x1 + 2.16}] [expr {$y1 + 1.08}]]
    }
} else {
    # Six partitions in one row, facing north, west to east by index, with plain channels of at most 10 um.
    set previous ""
    for {set eu 0} {$eu < 6} {incr eu} {
        set inst [$block findInst u_eu$eu]
        if {$inst eq "NULL"} {
            fail "u_eu$eu is missing"
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            fail "u_eu$eu is [$inst getOrient], not R0"
        }
        lassign [macro_box $inst] x0 y0 x1 y1
        if {$previous ne ""} {
            lassign $previous px0 py0 px1 py1
            if {$x0 - $px1 > 10.0 || $x0 <= $px1 || ![near $y0 $py0]} {
                fail [format "channel west of u_eu%d is %.3f um" $eu [expr {$x0 - $px1}]]
            }
            lappend halos [list $px1 $y0 $x0 $y1]
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
    set spine [lindex [macro_box [$block findInst u_eu0]] 1]
}

# KEEP-OUTS
# No standard cell inside a keep-out: the halos round the banks, or the channels between partitions.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {[um [$box xMax]] > $hx0 + 0.001 && [um [$box xMin]] < $hx1 - 0.001
            && [um [$box yMax]] > $hy0 + 0.001 && [um [$box yMin]] < $hy1 - 0.001} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside keep-outs"
}

# PINS
# Edge and layer of every port, by its name.
proc expected_side {level name} {
    if {$level eq "grf_eu"} {
        if {[regexp {^(opnd|res)_} $name]} { return {north M5} }
        return {south M5}
    }
    if {[regexp {^eu[0-5]_(opnd|res)_} $name]} { return {north M5} }
    if {[regexp {^eu[0-5]_disp_} $name]} { return {west M4} }
    if {[regexp {^(fab_in|fab_clk|fab_rst_n)} $name]} { return {west M6} }
    if {[regexp {^fab_out} $name]} { return {east M6} }
    return {south M5}
}
set misplaced 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    lassign [expected_side $level $name] side want
    switch $side {
        north { set ok [near [um [$box yMax]] $die_height] }
        south { set ok [near [um [$box yMin]] 0] }
        west  { set ok [near [um [$box xMin]] 0] }
        east  { set ok [near [um [$box xMax]] $die_width] }
    }
    if {$level eq "grf_top" && $side in {west east} && [um [$box yMax]] > $spine} {
        set ok 0
    }
    if {!$ok || $layer ne $want} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "port $name is on $layer at [um [$box xMin]] [um [$box yMin]], expected the $side edge on $want"
        }
    }
}
if {$misplaced > 5} {
    fail "[expr {$misplaced - 5}] more ports misplaced"
}
set clock [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
if {abs([um [$clock xCenter]] - $die_width / 2) > 0.1} {
    fail [format "core_clk at x %.3f, not at the centre of the south edge" [um [$clock xCenter]]]
}

# The partition's supplies are its M6 straps, for the top's M7.
if {$level eq "grf_eu"} {
    foreach net {VDD VSS} {
        set layers {}
        foreach pin [[$block findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "M6"} {
            fail "supply $net has pins on [lsort -unique $layers], not M6 alone"
        }
    }
}

# ROUTING LAYERS
# The flow's highest routing layer is the limit's.
set limits [open signoff/$level.limits.toml]
regexp {top_layer *= *"(M[0-9])"} [read $limits] -> top_layer
close $limits
set flow_layers {}
foreach script [glob flow/$level/*.tcl] {
    set file [open $script]
    foreach {match high} [regexp -all -inline {set_routing_layers -signal M[0-9]-(M[0-9])} [read $file]] {
        lappend flow_layers $high
    }
    close $file
}
if {![llength $flow_layers]} {
    fail "no set_routing_layers in flow/$level"
}
foreach high $flow_layers {
    if {$high ne $top_layer} {
        fail "the flow routes up to $high, the limit is $top_layer"
    }
}

# SCAN CHAINS
# Placed stages: each chain runs from its scan_in port through scan inputs to its scan_out port, with only
# buffers between, every scan flop lies on exactly one chain, and the partition's eight chains differ in
# length by one flop at most.
proc fanout_through_buffers {net} {
    set nets [list $net]
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            lappend sinks $port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

if {$stage ne "2_floorplan"} {
    set chains [expr {$level eq "grf_eu" ? {0 1 2 3 4 5 6 7} : {8 9 10 11}}]
    set seen {}
    set lengths {}
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {1} {
            set next ""
            foreach sink [fanout_through_buffers $net] {
                if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                    set next [$sink getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            if {[dict exists $seen [$next getName]]} {
                fail "chain $chain meets [$next getName] twice"
                break
            }
            dict set seen [$next getName] $chain
            incr length
            set net [[$next findITerm QN] getNet]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out ni [fanout_through_buffers $net]} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set flops [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDF*]]
    if {[dict size $seen] != $flops} {
        fail "chains hold [dict size $seen] of $flops scan flops"
    }
    if {$level eq "grf_eu" && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths $lengths"
    }
    puts "check: chains $chains of $lengths flops"
}

# VERDICT
if {[llength $failures]} {
    foreach text $failures {
        puts "FAIL $text"
    }
    exit 1
}
puts "check: $level $stage passes"
