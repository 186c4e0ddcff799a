if {![info exists ::env(VIEWS)]} {
    set timing_corners {SS FF}
    source eco/grf_eu/setup.tcl

    read_db $build/5_route.odb
    set ::clock_tree_built 1
    read_flow_constraints constraints/grf_eu.func.sdc
    set_wire_values
    use_extraction_rules $platform/rcx_patterns.rules

    # FILL
    # Decap cells take the wide gaps, which cuts the fill instances that sign-off reads five- to ninefold.
    # The router's checker finds no new marker beside them.
    filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
        DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement

    utilization_report $build/6_final_utilization.rpt
    save_stage $build 6_final

} else {
    # VIEWS
    # One corner (CORNER) a session: with several corners loaded, the fast model takes the slow
    # clock-to-output.
    source eco/grf_eu/setup.tcl
    read_db $build/$::env(STAGE).odb
    read_spef $build/$::env(STAGE).spef
    write_block_views $design constraints/grf_eu.func.sdc $build/abstract $corner
}
