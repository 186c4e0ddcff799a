source flow/common.tcl

# HAND-OFF READ-BACK, ABSTRACTS
# Reads one revision's abstracts as a chip's place-and-route session would, after the technology, the
# standard cells and the SRAM, and writes each level's outline, pins and blockages. It fails when a LEF does
# not load, when a level's macro is missing, has no pins, or has no blockage on a routing layer.

set views $::env(VIEWS)
set report $::env(REPORT)

foreach level {grf_eu grf_top} {
    set lef $views/$level/$level.lef
    if {![file isfile $lef] || [file size $lef] == 0} {
        error "read-back: $lef is missing or empty"
    }
}
read_physical {L} [list $platform/lef/fakeram7_64x256.lef $views/grf_eu/grf_eu.lef $views/grf_top/grf_top.lef]

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set out [open $report w]
foreach level {grf_eu grf_top} {
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
        error "read-back: no macro $level in $views/$level/$level.lef"
    }
    set signal 0
    set supply 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            incr supply
        } else {
            incr signal
        }
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
        dict incr layers [[$obstruction getTechLayer] getName]
    }
    if {!$signal || !$supply || ![dict size $layers]} {
        error "read-back: $level has $signal signal pins, $supply supply pins, [dict size $layers] blocked layers"
    }
    puts $out [format "lef %s size_um %.3f %.3f class %s signal_pins %d supply_pins %d blocked_layers %s" $level \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [$master getType] $signal $supply [lsort [dict keys $layers]]]
}
close $out
puts "read-back: abstracts written to $report"
