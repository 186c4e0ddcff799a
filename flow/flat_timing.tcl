source flow/common.tcl

set started [clock seconds]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
file mkdir $out_dir

# INPUTS
proc readable {path what} {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        error "flat: $what $path is missing, unreadable or empty"
    }
    return $path
}

# A path may hold {corner}, for sign-off's parasitics of each corner.
proc input_file {variable default} {
    global corner
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    return [readable [string map [list "{corner}" $corner] $path] $variable]
}

set top_netlist [input_file FLAT_TOP_NETLIST build/grf_top/7_eco.v]
set top_spef [input_file FLAT_TOP_SPEF build/grf_top/7_eco.spef]
set eu_netlist [input_file FLAT_EU_NETLIST build/grf_eu/7_eco.v]
set eu_spef [input_file FLAT_EU_SPEF build/grf_eu/7_eco.spef]
set sdc [readable constraints/grf_top.$mode.sdc SDC]

# LIBRARIES
# Liberty alone, without LEF, so that the partition stays a module of its own and read_spef -path finds it.
# The SRAM has one view for every corner.
set sram fakeram7_64x256
set sram_lib [readable $lib_dir/$sram.lib Liberty]
foreach lib [corner_libraries $corner {L}] {
    readable $lib Liberty
}
read_timing $corner {L} [list $sram_lib]

# LINK
read_verilog $top_netlist
read_verilog $eu_netlist
if {![link_design grf_top]} {
    error "flat: grf_top did not link"
}

set partitions [get_cells -quiet -filter "ref_name == grf_eu"]
if {![llength $partitions]} {
    error "flat: the top holds no instance of grf_eu"
}
foreach instance $partitions {
    if {![get_property $instance is_hierarchical]} {
        error "flat: [get_full_name $instance] is linked as an empty box, not from $eu_netlist"
    }
}

# Fill, decap and tap cells have no timing view and stay empty. Any other such cell is an error. The names of
# the loaded library cells are matched by hand, since the open timer crashes on a filter by liberty_cell.
set timed_masters {}
foreach lib_cell [get_lib_cells */*] {
    dict set timed_masters [get_name $lib_cell] 1
}
set empty {}
foreach cell [get_cells -hierarchical -quiet -filter {is_hierarchical == false}] {
    set master [get_property $cell ref_name]
    if {![dict exists $timed_masters $master] && ![string match FILLER* $master] && ![string match DECAP* $master]
            && ![string match TAPCELL* $master]} {
        lappend empty $cell
    }
}
if {[llength $empty]} {
    error "flat: [llength $empty] cells have no timing view, among them [get_full_name [lindex $empty 0]]\
        ([get_property [lindex $empty 0] ref_name])"
}

# PARASITICS
if {![read_spef $top_spef]} {
    error "flat: $top_spef could not be read"
}
foreach instance $partitions {
    if {![read_spef -path [get_full_name $instance] $eu_spef]} {
        error "flat: $eu_spef could not be read for [get_full_name $instance]"
    }
}

# Outputs that drive nothing have no wire in either file. Any other driver without parasitics means that a
# file does not belong to its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> unannotated names partial]} {
    error "flat: no parasitic annotation count"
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
        error "flat: the unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
        error "flat: $name drives a net without parasitics"
    }
}
if {$partial} {
    error "flat: $partial drivers have parasitics only in part"
}

# CONSTRAINTS
# The mode's SDC as it stands, with scan_en held by case analysis as in sign-off. The layout steps free
# it instead (read_flow_constraints), so their reports also hold the scan paths in the functional mode.
# Port delays count from the register that the top's sign-off timing picked at this mode and corner
# (flow/corner_timing.tcl), so that flat timing differs from the top's own only inside the partitions. Left
# to this tool, the SDC helper picks another register, whose arrival is some ps off.
set top_timing [readable [string map [list "{corner}" $corner "{mode}" $mode] \
    [expr {[info exists ::env(FLAT_TOP_TIMING)] ? $::env(FLAT_TOP_TIMING) : "build/grf_top/7_eco_corner_timing/{mode}_{corner}.rpt"}]] \
    "the top's corner timing"]
source flow/mend.tcl
set ::port_reference_pins [reference_pins $top_timing]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC sees no SRAM, so the partition's 10% derate on the SRAM's typical-only view is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]

set report $out_dir/${corner}_$mode.rpt
set out [open $report w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "sdc $sdc"
puts $out "top $top_netlist $top_spef"
puts $out "partition $eu_netlist $eu_spef ([llength $partitions] copies)"
puts $out [format "setup_wns_ps %.1f" $setup_wns]
puts $out [format "setup_tns_ps %.1f" $setup_tns]
puts $out "setup_failing_endpoints $setup_failing"
puts $out [format "hold_wns_ps %.1f" $hold_wns]
puts $out [format "hold_tns_ps %.1f" $hold_tns]
puts $out "hold_failing_endpoints $hold_failing"
puts $out "drivers_without_parasitics $unannotated (all drive nothing)"
puts $out ""
close $out

# CLOCKS
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# BOUNDARY PATHS
# Worst slack through each copy's pins, both ways, then the worst paths of all copies.
proc worst_through {pins delay} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set out [open $report a]
puts $out "\nBoundary worst slack (ps)"
puts $out [format "%-8s %10s %10s %10s %10s" instance into_setup into_hold out_setup out_hold]
set worst_copy {}
foreach instance $partitions {
    set pins [dict create into [get_pins -of_objects $instance -filter "direction == input"] \
        out [get_pins -of_objects $instance -filter "direction == output"]]
    set row {}
    foreach side {into out} {
        foreach delay {max min} {
            set slack [worst_through [dict get $pins $side] $delay]
            lappend row $slack
            if {$slack ne "none" && (![dict exists $worst_copy $side,$delay] ||
                    $slack < [lindex [dict get $worst_copy $side,$delay] 0])} {
                dict set worst_copy $side,$delay [list $slack [dict get $pins $side]]
            }
        }
    }
    puts $out [format "%-8s %10s %10s %10s %10s" [get_full_name $instance] {*}$row]
}
close $out

# The worst paths across the partitions' pins, through the pins of the copy that holds the worst of each
# kind: the open timer takes minutes for each report through the pins of all six copies.
foreach {side label} {into "into the partitions" out "out of the partitions"} {
    foreach {delay check} {max setup min hold} {
        set out [open $report a]
        puts $out "\nWorst $check paths $label"
        close $out
        if {[dict exists $worst_copy $side,$delay]} {
            report_checks -path_delay $delay -through [lindex [dict get $worst_copy $side,$delay] 1] \
                -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
        }
    }
}

# RUN LOG
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set summary [open $out_dir/summary.txt a]
puts $summary [format "%s %s %s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f\
    hold_tns_ps %.1f hold_failing %d wall_s %d peak_mb %d top %s partition %s" \
    [clock format $started -format "%Y-%m-%dT%H:%M:%S"] $corner $mode $setup_wns $setup_tns $setup_failing \
    $hold_wns $hold_tns $hold_failing [expr {[clock seconds] - $started}] [expr {$peak_kb / 1024}] \
    $top_spef $eu_spef]
close $summary

if {$setup_wns < 0 || $hold_wns < 0} {
    error [format "flat: %s %s misses timing, setup %.1f ps, hold %.1f ps" $corner $mode $setup_wns $hold_wns]
}
