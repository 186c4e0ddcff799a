# FABRIC SEGMENT BUFFERS
# A step of the top's ECO stage (flow/grf_top/eco.tcl, after the routed repair and inside its incremental
# route) up to commit 4747e2a. The routed repair had left a fabric segment 1.4 ps short at SS, with BUFx2
# repeaters on 580 um; its buffers were sized up by hand, the only cells that changed. Only the fabric's
# endpoints were taken: a dispatch input buffer sized up among the west edge's delay cells found no room
# and was moved 50 um, which cost its path 41 ps at SS. The layout of the mended writeback lists no fabric
# endpoint, so the stage no longer runs it.
set setup_ends [dict filter [listed_endpoints setup [list $build/6_final_corner_timing/func_SS.rpt]] \
    key u_fabric_stage*]
upsize_path_buffers $setup_ends 3
