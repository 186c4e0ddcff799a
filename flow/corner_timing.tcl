source flow/common.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# One mode at one corner (CORNER) a session, from the stage's DEF and extraction, as sign-off times them.
# The port delays count from the register that the SDC's helper finds nearest the mean clock arrival, and
# only a session of this kind picks the register that sign-off picks.
source [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]
read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$stage.def"}]
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/$stage.spef"}]
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# ENDPOINTS UNDER THE MARGINS
# Each line names a check, an endpoint and its slack in ps; the ECO stage reads them.
set setup_list [expr {[info exists ::env(SETUP_LIST_PS)] ? $::env(SETUP_LIST_PS) : 10}]
set hold_list [expr {[info exists ::env(HOLD_LIST_PS)] ? $::env(HOLD_LIST_PS) : 12}]
set file [open $out_dir/${mode}_$corner.rpt w]
puts $file "stage $stage"
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $file [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# Register clock pins to which this mode brings no clock, as the sign-off timer sees it: their registers'
# paths go untimed. The layout tool passes the clock through a gate whose test enable is held at 1, and
# this timer does not, so only a session of this kind counts them.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
puts $file "unclocked_register_pins [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
    puts $file "unclocked $name"
}

# The worst slew at a register clock pin, which sign-off holds at the typical corner.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
if {$worst_slew_pin eq ""} {
    error "corner timing: no slew at any register clock pin"
}
puts $file [format "clock_pin_slew_ps %.1f %s" $worst_slew $worst_slew_pin]

# The register that each clock's port delays count from, as the SDC's helper picked it here.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $file "reference [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]"
    }
}
foreach {check side limit} [list setup max $setup_list hold min $hold_list] {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit]
    foreach end $ends {
        puts $file [format "%s %s %.1f" $check [get_full_name [get_property $end endpoint]] \
            [get_property $end slack]]
    }
}
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out_dir/${mode}_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $out_dir/${mode}_${corner}_paths.rpt
