source flow/common.tcl

# HAND-OFF READ-BACK, TIMING VIEWS
# Reads one revision's hand-off views of one level as a chip's timing session would, in the open timer (the
# timing engine of sign-off), at one corner in one mode: the level's netlist, its parasitics of the corner and
# the mode's SDC; at the top also the partition's Liberty model of the corner in place of its netlist, and the
# top's own model. It fails when a view does not load, link or annotate, when a register clock pin has no
# clock, or when the model's ports differ from the netlist's. The slacks are written for comparison with the
# level's corner timing; they are not a sign-off verdict, since here the SDC helper picks its own port
# reference register, as it does for an integrator.

set views $::env(VIEWS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

proc view {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "read-back: $path is missing or empty"
    }
    return $path
}

set netlist [view $views/$level/$level.v]
set spef [view $views/$level/${level}_$corner.spef]
set sdc [view $views/$level/$level.$mode.sdc]
set model [view $views/$level/${level}_$corner.lib]

# LIBRARIES
# Standard cells of the corner; the SRAM's typical view in the partition, the partition's model of the
# corner at the top.
foreach lib [corner_libraries $corner {L}] {
    read_liberty $lib
}
if {$level eq "grf_top"} {
    set partition_lib [view $views/grf_eu/grf_eu_$corner.lib]
    read_liberty $partition_lib
} else {
    read_liberty [view $lib_dir/fakeram7_64x256.lib]
}

# LINK
read_verilog $netlist
if {![link_design $level]} {
    error "read-back: $level did not link from $netlist"
}
set timed_masters {}
foreach lib_cell [get_lib_cells */*] {
    dict set timed_masters [get_name $lib_cell] 1
}
set empty 0
foreach cell [get_cells -hierarchical -quiet *] {
    set master [get_property $cell ref_name]
    if {![dict exists $timed_masters $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr empty
        set example "[get_full_name $cell] ($master)"
    }
}
if {$empty} {
    error "read-back: $empty cells have no timing view, among them $example"
}
if {$level eq "grf_top" && [llength [get_cells -quiet -filter "ref_name == grf_eu"]] != 6} {
    error "read-back: the top does not hold six copies of the partition's model"
}

# PARASITICS
if {![read_spef $spef]} {
    error "read-back: $spef could not be read"
}
# Outputs that drive nothing have no wire in the file. Any other driver without parasitics means that the
# file does not belong to its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> unannotated names partial]} {
    error "read-back: no parasitic annotation count"
}
foreach name [regexp -all -inline {\S+} $names] {
    # The driver's own pin counts among a net's pins, a port does not. A port's net bears its name.
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set own 1
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set own 0
        set net [get_nets -quiet $name]
    } else {
        error "read-back: the unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
        error "read-back: $name drives a net without parasitics"
    }
}
if {$partial} {
    error "read-back: $partial drivers have parasitics only in part"
}

# CONSTRAINTS
# The SDC helper counts the port delays from a register's clock arrival only when told that the tree is
# built; before it, from the ideal clock edge. The integration notes give the same step.
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
    error "read-back: $sdc defines no clock"
}
set_propagated_clock [all_clocks]
# A register clock pin without a clock has no arrival, as corner timing counts them.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
        incr unclocked
    }
}
if {$unclocked} {
    error "read-back: $unclocked register clock pins have no clock in $mode mode"
}

# THE LEVEL'S OWN MODEL
# Its cell must have the netlist's ports, by name and direction.
read_liberty $model
set model_cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$model_cell eq ""} {
    error "read-back: $model holds no cell $level"
}
set model_ports {}
# Both lists hold the bits of a bus, each under its own name; the model's list holds the bus itself as well,
# which is left out.
set buses {}
foreach port [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {[regexp {^(.*)\[\d+\]$} [get_name $port] -> bus]} {
        dict set buses $bus 1
    }
}
foreach port [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {![dict exists $buses [get_name $port]]} {
        dict set model_ports [get_name $port] [get_property $port direction]
    }
}
set design_ports {}
foreach port [get_ports *] {
    dict set design_ports [get_name $port] [get_property $port direction]
}
set differ 0
dict for {name direction} $design_ports {
    if {![dict exists $model_ports $name] || [dict get $model_ports $name] ne $direction} {
        incr differ
        set example $name
    }
}
if {$differ || [dict size $model_ports] != [dict size $design_ports]} {
    error "read-back: the model's [dict size $model_ports] ports differ from the netlist's [dict size $design_ports]\
        ([expr {$differ ? "$differ differ, among them $example" : "in number"}])"
}

set out [open $report w]
puts $out "level $level"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "read $netlist $spef $sdc $model"
if {$level eq "grf_top"} {
    puts $out "read $partition_lib (6 copies)"
}
puts $out "cells [llength [get_cells -hierarchical *]]"
puts $out "drivers_without_parasitics $unannotated (all drive nothing)"
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
puts $out "clocks [lsort $clock_names]"
puts $out "unclocked_register_pins 0"
puts $out "model_ports [dict size $model_ports] equal to the netlist's"
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $out ""
close $out
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
puts "read-back: $level $corner $mode written to $report"
