add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The spine and the north strip get rails on M1 and M2 with M5 and M6 straps, as in the partition. M7 runs
# over the whole die and drops onto the partitions' M6 pins; M8 and M9 form the mesh under the bumps.
# Each partition draws about 150 mA through the top's grid. With M8 every 25.6 um sign-off found 2.8% of
# drop inside the partitions; no signal uses M8, so its straps stand every 6.4 um, half of the layer.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 6.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.6 -offset 6.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at the default pitch stand closer than the deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# V8 cuts at the default pitch break the GDS check of the wires.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# With no halo the M6 straps west of u_eu0 ended 0.044 um from its edge, inside M6 spacing; 0.2 um keeps
# every strap end clear.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition -halo {0.2 0 0.2 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
