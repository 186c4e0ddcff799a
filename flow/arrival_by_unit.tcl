# Mean late arrival of core_clk at the top's flops, by unit, in each mode, at one corner (CORNER), from a
# stage's DEF and extraction. It shows which flops each mode's timing counts and when their clock comes,
# for comparing the modes' port references. Run with LEVEL's setup script named in SETUP, as in
# flow/corner_timing.tcl; lines start with 'probe'.
source flow/common.tcl
set level grf_top
set stage $::env(STAGE)
source [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]
read_def $build/$stage.def
read_spef $build/$stage.spef
set ::clock_tree_built 1
foreach mode {func shift} {
    clear_scan_enable_cases
    read_sdc constraints/grf_top.$mode.sdc
    set groups {}
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e6} { continue }
        set name [get_full_name $cell]
        regexp {^([a-z_]+[0-9]*)} $name -> unit
        dict lappend groups $unit $arrival
    }
    set all {}
    dict for {unit values} $groups {
        lappend all {*}$values
        puts [format "probe %s %-20s %5d flops mean %.1f ps" $mode $unit [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts [format "probe %s all %d flops mean %.1f ps" $mode [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}
