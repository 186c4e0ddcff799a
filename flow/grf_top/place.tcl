source flow/grf_top/setup.tcl
source flow/scan_stitch.tcl

read_db $build/2_floorplan.odb
read_flow_constraints constraints/grf_top.func.sdc
set_wire_values
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# FIRST PLACEMENT
global_placement -density 0.60

# SCAN CHAINS
# Chains 0 to 7 run through the partitions and are joined in the netlist. The top's own flops form chains
# of one clock each, so no chain crosses from one clock to another: chains 8 and 9 take the core_clk flops,
# west and east, chain 10 the fab_clk flops of both stages, one after the other, and chain 11 the csr_clk
# flops.
set core_chains [chains_by_slices [scan_flops_of_clock core_clk] \
    [list [port_point "scan_in\[8\]"] [port_point "scan_in\[9\]"]]]
set fab_point [port_point "scan_in\[10\]"]
set chains [list 8 [lindex $core_chains 0] 9 [lindex $core_chains 1] \
    10 [concat {*}[chains_by_slices [scan_flops_of_clock fab_clk] [list $fab_point $fab_point]]] \
    11 [lindex [chains_by_slices [scan_flops_of_clock csr_clk] [list [port_point "scan_in\[11\]"]]] 0]]
dict for {chain flops} $chains {
    stitch_chain $flops [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]"
    puts "scan: chain $chain has [llength $flops] flops"
}

# PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density 0.60
buffer_ports
estimate_parasitics -placement

# Long wires are repeated every 150 um, about the shortest spacing at which repeaters still pay on M4 to M7.
repair_design -max_wire_length 150
repair_timing -setup
release_repair_cells
detailed_placement
check_placement

utilization_report $build/3_place_utilization.rpt
save_stage $build 3_place
