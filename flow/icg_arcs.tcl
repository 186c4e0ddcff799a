# The clock through one clock gate in each mode, at one corner (CORNER): the late rise and fall arrival at its
# CLK, GCLK, SE and ENA pins, and the timer's disabled edges of that gate. GATE names the gate's instance.
# Run with LEVEL, STAGE and, for the second revision, SETUP as in flow/corner_timing.tcl; lines start
# with 'gate'.
source flow/common.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set gate $::env(GATE)
source [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]
read_def $build/$stage.def
read_spef $build/$stage.spef
set ::clock_tree_built 1
foreach mode {func shift} {
    clear_scan_enable_cases
    read_sdc constraints/$level.$mode.sdc
    foreach name {CLK GCLK SE ENA} {
        set pin [get_pins $gate/$name]
        puts [format "gate %s %s/%s rise %s fall %s" $mode $gate $name [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_max_fall]]
    }
    set file [file tempfile path]
    close $file
    report_disabled_edges > $path
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string first "$gate " $line] == 0} {
            puts "gate $mode disabled: [string trim $line]"
        }
    }
    close $file
    file delete $path
}
