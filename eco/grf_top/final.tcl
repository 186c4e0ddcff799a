set timing_corners {SS FF}
source eco/grf_top/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
use_extraction_rules $platform/rcx_patterns.rules

# FILL
# Decap cells take the wide gaps, which cuts the fill instances that sign-off reads five- to ninefold.
# The router's checker finds no new marker beside them.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Extraction drops the router's patches, so the database and the DEF are written first.
utilization_report $build/6_final_utilization.rpt
save_stage $build 6_final

# IR DROP
# An estimate at the slow corner, fed at the bumps that the sign-off configuration lists. The platform
# gives M8 and M9 no resistance, which the analysis refuses, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The partitions' models carry no power, so each counts with the power of the base partition's sign-off
# run, whose netlist this revision keeps.
set record [open runs/signoff.csv]
if {![regexp -line {^grf_eu,power_mw,([0-9.eE+-]+)$} [read $record] -> partition_mw]} {
    error "final: no grf_eu power_mw in runs/signoff.csv"
}
close $record
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}] -corner SS
    }
}
set toml [open signoff/grf_top_rev2.toml]
set text [read $toml]
close $toml
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\n\\\]" $text -> list]} {
        error "final: no bumps for $net in signoff/grf_top_rev2.toml"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
    set file $build/6_final_$net.vsrc
    set out [open $file w]
    foreach {match x y} $points {
        puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? 0.63 : 0.0}]"
    }
    close $out
    analyze_power_grid -net $net -corner SS -vsrc $file -voltage_file $build/6_final_$net.ir.csv
}
