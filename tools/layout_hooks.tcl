# Layout steps that laypnr has and OpenROAD lacks, under names of their own. The scripts in flow/ and eco/
# call these, so that a change of tools replaces this file alone.

# CLOCK TREE
# laypnr's tree builder bounds skew and slew itself (-max_skew, -max_slew, in ps).
proc build_clock_tree {skew slew args} {
    clock_tree_synthesis -max_skew $skew -max_slew $slew {*}$args
}

# REPAIR SETTINGS
# Area that setup repair may spend on each percent of the period it gains (set_opt_config -area_per_period),
# and how hard it works at it (set_effort normal or high).
proc allow_setup_area {ratio} {
    set_opt_config -area_per_period $ratio
}

proc set_repair_effort {level} {
    set_effort $level
}

# Resizing and buffering only: no cone of logic is rebuilt, no gate is cloned and no pin swapped
# (set_opt_config -keep_logic), as an ECO on a frozen netlist needs.
proc keep_repaired_logic {} {
    set_opt_config -keep_logic 1
}

# REPAIR ON ROUTED WIRES
# repair_routed_timing repairs setup and hold on extracted wires and routes its changes itself, in rounds;
# with -all_gains it takes every gain, which can move the clock of a late register.
proc repair_routed {rounds hold_margin {all_gains 0} {setup_margin 0}} {
    set gains [expr {$all_gains ? {-all_gains} : {}}]
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -setup_margin $setup_margin {*}$gains
}

# EXTRACTION FOR TIMING
# The routed wires by the platform's rules, for the session's own timing (set_extraction_rules_file,
# extract_parasitics -for_timing). Sign-off's extraction is done by flow/extract.tcl.
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc extract_routed_wires {} {
    extract_parasitics -for_timing
}

# Every net priced exactly (extract_parasitics -exact), where the default prices only clock nets, nets
# near the worst slack or a limit and a sample exactly, and reads the others within about 2% (small nets
# 5%), which can miss a limit that sign-off's extraction then finds.
proc extract_routed_wires_exactly {} {
    extract_parasitics -for_timing -exact
}
