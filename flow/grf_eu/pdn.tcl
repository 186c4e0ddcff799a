add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright M5 straps across the whole block (over the SRAMs too), and M6 straps that
# are the block's supply pins for the top's M7 grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supplies are M4 stripes across their width; the M5 straps pass over them and drop vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The rails that reach the west and east edges come out as pin shapes too. Only the M6 straps are to be the
# block's supply pins, so the other shapes go.
foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                odb::dbBox_destroy $box
            }
        }
        if {![llength [$pin getBoxes]]} {
            odb::dbBPin_destroy $pin
        }
    }
}
