source flow/common.tcl
set level $::env(LEVEL)
set limit $::env(BALANCE_LIMIT_PS)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $::env(CLOCK_OUT)
file mkdir $out

# INPUTS
# Both levels need a clock tree. Without one the check fails, whichever level is missing it.
set stages [dict create grf_eu $::env(EU_STAGE) grf_top $::env(TOP_STAGE)]
set missing {}
dict for {each stage} $stages {
    if {$stage eq "" || ![file exists $build/$each/$stage.odb]} {
        lappend missing [expr {$stage eq "" ? "$each has none" : "$build/$each/$stage.odb"}]
    }
}
if {[llength $missing]} {
    puts "FAIL clock skew and insertion delay across both levels: input missing, no clock-tree stage\
        ([join $missing {, }])"
    exit 1
}
set stage [dict get $stages $level]

if {$level eq "grf_eu"} {
    read_physical {L} [list $platform/lef/fakeram7_64x256.lef]
    read_timing SS {L} [list $lib_dir/fakeram7_64x256.lib]
} else {
    read_physical {L} [list $build/grf_eu/abstract/grf_eu.lef]
    read_timing SS {L} [list $build/grf_eu/abstract/grf_eu_SS.lib]
}
read_db $build/$level/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Extracted wires where the stage has them, else the clock stage's own estimate.
if {[file exists $build/$level/$stage.spef]} {
    read_spef $build/$level/$stage.spef
} else {
    set_wire_values
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ARRIVALS
# Late arrival at the clock pin of every core_clk flop, the SRAMs left out: they are clocked early on purpose.
proc flop_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        error "no core_clk flops in $::level"
    }
    return $arrivals
}

proc summary {arrivals} {
    set sum [tcl::mathop::+ 0.0 {*}$arrivals]
    return [list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# PARTITION
# Its arrivals count from its clock pin, and go to the top's session in a file.
if {$level eq "grf_eu"} {
    lassign [summary [flop_arrivals]] low mean high count
    set file [open $out/grf_eu.txt w]
    puts $file [list $low $mean $high $count]
    close $file
    puts [format "clock: grf_eu %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d flops" \
        $stage $low $high $mean [expr {$high - $low}] $count]
    exit 0
}

# TOP
set file [open $out/grf_eu.txt]
lassign [read $file] eu_low eu_mean eu_high eu_count
close $file
lassign [summary [flop_arrivals]] low mean high count
puts [format "clock: grf_top %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d flops" \
    $stage $low $high $mean [expr {$high - $low}] $count]

# Each partition's flops arrive at the top's arrival at its pin plus the partition's own insertion delay. The
# top's trunk is balanced when every partition's mean arrival lies within the limit of the top flops' mean.
set failed 0
set all_low $low
set all_high $high
for {set eu 0} {$eu < 6} {incr eu} {
    set pin [get_pins u_eu$eu/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival + $eu_mean - $mean}]
    set all_low [expr {min($all_low, $arrival + $eu_low)}]
    set all_high [expr {max($all_high, $arrival + $eu_high)}]
    set ok [expr {abs($offset) <= $limit}]
    incr failed [expr {!$ok}]
    puts [format "%s clock balance u_eu%d: pin at %.1f ps, flops at %.1f to %.1f ps, mean %+.1f ps from the\
        top's flops, at most %.0f ps either way" [expr {$ok ? "PASS" : "FAIL"}] $eu $arrival \
        [expr {$arrival + $eu_low}] [expr {$arrival + $eu_high}] $offset $limit]
}
puts [format "clock: grf_top skew across both levels %.1f ps, core_clk flops at %.1f to %.1f ps (%d in the top,\
    6 x %d in the partitions)" [expr {$all_high - $all_low}] $all_low $all_high $count $eu_count]
exit [expr {$failed ? 1 : 0}]
