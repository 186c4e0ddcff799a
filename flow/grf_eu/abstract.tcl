source flow/grf_eu/setup.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set_wire_values

# The top drives these ports itself, so the model must not count a driving cell into its arcs.
set views $build/abstract
file mkdir $views
set sdc [open constraints/grf_eu.func.sdc]
set text [open $views/grf_eu.model.sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $text $line
    }
}
close $sdc
close $text

# The scan enable is left free, so that the model has the scan paths for the top's shift mode too.
read_sdc $views/grf_eu.model.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

write_timing_model -library_name grf_eu_$corner -cell_name grf_eu $views/grf_eu_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/grf_eu.lef
}
