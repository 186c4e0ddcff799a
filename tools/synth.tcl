set options [dict merge {parameters {} blackboxes {} dont_use {} threads 4} $argv]
foreach name [dict keys $options] {
    set $name [dict get $options $name]
}
file mkdir $out

set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first file sets the units (ps, fF); macros come last.
foreach lib $libs {
    read_liberty $lib
}
set_dont_use $dont_use

# SOURCES
set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# REGISTERS
# Every register of the source stays, with its own polarity, so that the checks that pair registers by name
# find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the clock tree adds nothing at a port.
# A zero latency keeps gatesyn from charging the tree's depth to the port paths.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, even where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
