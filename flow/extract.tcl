set level $::env(LEVEL)
set stage $::env(STAGE)
source [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]

# The stage's DEF, extracted as sign-off extracts it: the platform's via resistances on the cut layers, and
# the one model of the platform's rules. ASAP7 has one set of rules, so every corner reads this file.
read_def $build/$stage.def
set_wire_values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
